`timescale 1ns / 1ps
// Loss of signal in tracking. THRESHOLD is raised to 0xFFFF over the searches
// of four consecutive blocks of tracking, so that no channel has a pick while
// the lanes still decide on the held delays; the fourth such block declares
// loss of signal, and THRESHOLD returns to the case's value after it. The run
// +loss=KIND:BLOCK:CASE raises it for the detector's blocks BLOCK to
// BLOCK + 3 (counted from reset, the first acquisition block being 1):
// - slip: the alignment check of block BLOCK + 3 finds an arrival one symbol
//   ahead. Loss of signal takes precedence over the slip: that block requests
//   no slip (no correction but the timing loop's step of one sample), and the
//   detector returns to acquisition.
// - lock: lock is high when the loss starts, stays high over the first three
//   blocks and falls at the end of the fourth.
// In every run lock is low in each cycle in which the detector clears its
// tracking state (after a slip, a loss of timing or a loss of signal), since
// the end of the block that decides it clears lock; lock rises again within
// RELOCK_BLOCKS block periods of the loss and is high at the end, and the
// decisions after that rise equal a run of consecutive symbols of the data
// sent.
// The block count, the picks, the alignment check's slip, the correction
// requests and the clear of tracking are read inside the detector. +trace
// prints the end of every block, to choose BLOCK for a case.
module signal_loss_tb;

  `include "chip_ports.svh"

  // Relock bound in block periods from the end of the lost block: the
  // detector starts again as after reset, so the bound of the wide-spread
  // start-up runs applies.
  localparam int RELOCK_BLOCKS = 34;

  localparam int LOST_BLOCKS = 4;
  localparam logic [15:0] THRESHOLD_NONE = 16'hFFFF;
  localparam int RETURNED_PACKETS_MIN = 8;

  // detector blocks and their end
  int block_index = 0;
  int first_quiet = 0;
  bit block_ended = 1'b0;

  // per block of the loss: no pick, the alignment check's slip, the correction request
  bit quiet_any_pick [LOST_BLOCKS];
  bit quiet_slip_valid [LOST_BLOCKS];
  logic [7:0] quiet_slip_delay [LOST_BLOCKS];
  bit quiet_corr_valid [LOST_BLOCKS];
  logic [7:0] quiet_corr_drop [LOST_BLOCKS];
  bit quiet_corr_repeat [LOST_BLOCKS];
  bit quiet_lock [LOST_BLOCKS];
  bit quiet_tracking [LOST_BLOCKS];
  int quiet_ended = 0;
  realtime lost_end_time = 0.0;

  int clears = 0;
  int clears_with_lock = 0;
  bit ended_before = 1'b0;

  // +trace prints the end of every block
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // Sampled on the falling edge of clk_core, half a cycle after the
  // registers change. end_done, the loops' requests and the sequencer's
  // block flags are valid together in the cycle that ends a block; the
  // sequencer leaves tracking one cycle later.
  always @(negedge clk_core) begin : detector_watch
    int quiet;
    if (rst_n) begin
      if (dut.u_core.u_detector.block_start) begin
        block_index++;
      end
      if (dut.u_core.u_detector.clear_tracking) begin
        clears++;
        if (lock !== 1'b0) begin
          clears_with_lock++;
          fail("lock still high in the cycle in which the detector clears its tracking state");
        end
      end
      // the sequencer's decision, one cycle after the end of a block of the loss
      if (ended_before && first_quiet > 0 && quiet_ended > 0 && quiet_ended <= LOST_BLOCKS
          && block_index - first_quiet == quiet_ended - 1) begin
        quiet_tracking[quiet_ended - 1] = dut.u_core.u_detector.u_sequencer.tracking;
      end
      ended_before = dut.u_core.u_detector.end_done;
      if (dut.u_core.u_detector.end_done) begin
        block_ended = 1'b1;
        if (trace) begin
          $display("- block %0d ends at %0.1f us: kind %0d, pick %0b, slip found %0b, correction %0b (drop %0d, repeat %0b), lock %0b",
                   block_index, $realtime / 1000.0, dut.u_core.u_detector.u_sequencer.kind,
                   dut.u_core.u_detector.u_sequencer.block_any_pick, dut.u_core.u_detector.u_loops.slip_valid,
                   dut.u_core.u_detector.corr_valid, dut.u_core.u_detector.corr_drop,
                   dut.u_core.u_detector.corr_repeat, lock);
        end
        quiet = block_index - first_quiet;
        if (first_quiet > 0 && quiet >= 0 && quiet < LOST_BLOCKS) begin
          quiet_any_pick[quiet] = dut.u_core.u_detector.u_sequencer.block_any_pick;
          quiet_slip_valid[quiet] = dut.u_core.u_detector.u_loops.slip_valid;
          quiet_slip_delay[quiet] = dut.u_core.u_detector.u_loops.slip_delay;
          quiet_corr_valid[quiet] = dut.u_core.u_detector.corr_valid;
          quiet_corr_drop[quiet] = dut.u_core.u_detector.corr_drop;
          quiet_corr_repeat[quiet] = dut.u_core.u_detector.corr_repeat;
          quiet_lock[quiet] = lock;
          quiet_ended = quiet + 1;
          if (quiet == LOST_BLOCKS - 1) begin
            lost_end_time = $realtime;
          end
        end
      end
    end
  end

  // the end of the detector's block number index
  task automatic wait_block_end(input int index, input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(block_index == index && block_ended) && $realtime < limit) begin
      block_ended = 1'b0;
      @(negedge clk_core);
    end
    if ($realtime >= limit) begin
      fail($sformatf("bench: block %0d did not end", index));
      finish_bench();
    end
  endtask

  // +loss=KIND:BLOCK:CASE
  task automatic parse_loss(input string value, output string kind, output int block, output string name);
    int first;
    int second;
    first = -1;
    second = -1;
    for (int index = 0; index < value.len(); index++) begin
      if (value[index] == ":" && first < 0) begin
        first = index;
      end else if (value[index] == ":" && second < 0) begin
        second = index;
      end
    end
    if (first <= 0 || second <= first + 1 || second >= value.len() - 1) begin
      fail($sformatf("+loss=%s: expected +loss=KIND:BLOCK:CASE", value));
      finish_bench();
    end
    kind = value.substr(0, first - 1);
    block = value.substr(first + 1, second - 1).atoi();
    name = value.substr(second + 1, value.len() - 1);
  endtask

  // The decisions of packets first to packet_count - 1 against every run of
  // as many consecutive symbols of the data sent; the best run must match
  // them all.
  task automatic check_decisions(input int first);
    int best_start;
    int best_right;
    int right;
    int count;
    count = packet_count - first;
    if (count < RETURNED_PACKETS_MIN) begin
      fail($sformatf("%0d packets after lock returned, at least %0d expected", count, RETURNED_PACKETS_MIN));
      return;
    end
    best_start = 0;
    best_right = -1;
    for (int start = 0; start + count <= case_packets; start++) begin
      right = 0;
      for (int k = 0; k < count; k++) begin
        if (decided_bits(packets[first + k]) == sent_symbols[start + k][1:0]) begin
          right++;
        end
      end
      if (right > best_right) begin
        best_right = right;
        best_start = start;
      end
    end
    $display("%0d packets after lock returned: %0d decisions equal the data sent from symbol %0d on", count,
             best_right, best_start);
    if (best_right != count) begin
      fail($sformatf("%0d of %0d decisions after lock returned differ from every run of the data sent",
                     count - best_right, count));
    end
  endtask

  initial begin : main
    string value;
    string kind;
    string name;
    logic [15:0] status;
    int block;
    int first_returned;
    bit fell_early;
    realtime return_time;

    bench_name = "signal_loss";
    value = "slip:5:wide_spread_a";
    void'($value$plusargs("loss=%s", value));
    parse_loss(value, kind, block, name);
    if (kind != "slip" && kind != "lock") begin
      fail($sformatf("unknown loss %s (slip or lock)", kind));
      finish_bench();
    end
    if (block < 3) begin
      fail("bench: the loss must start in tracking, from block 3");
      finish_bench();
    end
    bench_name = {"signal_loss ", value};
    start_case(name, 56.0 * BLOCK_NS);

    // THRESHOLD high from the end of block BLOCK - 1 to the end of block BLOCK + 3
    wait_block_end(block - 1, 30.0 * BLOCK_NS);
    first_quiet = block;
    if (kind == "lock" && lock !== 1'b1) begin
      fail($sformatf("bench: lock low at the end of block %0d", block - 1));
    end
    spi_write(REG_THRESHOLD, THRESHOLD_NONE);
    $display("THRESHOLD 0x%04h from %0.1f us, block %0d", THRESHOLD_NONE, $realtime / 1000.0, block_index);
    wait_block_end(block + LOST_BLOCKS - 1, 6.0 * BLOCK_NS);
    spi_write(REG_THRESHOLD, case_registers[0]);
    $display("THRESHOLD 0x%04h from %0.1f us", case_registers[0], $realtime / 1000.0);

    // the rest of the stream
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS + BLOCK_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    for (int quiet = 0; quiet < LOST_BLOCKS; quiet++) begin
      $display("block %0d: pick %0b, slip found %0b (delay %0d), correction %0b (drop %0d, repeat %0b), lock %0b, tracking after it %0b",
               block + quiet, quiet_any_pick[quiet], quiet_slip_valid[quiet], quiet_slip_delay[quiet],
               quiet_corr_valid[quiet], quiet_corr_drop[quiet], quiet_corr_repeat[quiet], quiet_lock[quiet],
               quiet_tracking[quiet]);
    end

    // the planned loss: four blocks of tracking without a pick, the fourth its loss
    if (quiet_ended != LOST_BLOCKS) begin
      fail($sformatf("bench: %0d of the %0d blocks of the loss ended", quiet_ended, LOST_BLOCKS));
      finish_bench();
    end
    for (int quiet = 0; quiet < LOST_BLOCKS; quiet++) begin
      if (quiet_any_pick[quiet]) begin
        fail($sformatf("bench: block %0d has a pick with THRESHOLD 0x%04h", block + quiet, THRESHOLD_NONE));
      end
      if (quiet < LOST_BLOCKS - 1 && !quiet_tracking[quiet]) begin
        fail($sformatf("block %0d, %0d of %0d without a pick, left tracking", block + quiet, quiet + 1, LOST_BLOCKS));
      end
    end
    if (quiet_tracking[LOST_BLOCKS - 1]) begin
      fail($sformatf("block %0d, the fourth without a pick, did not return the detector to acquisition",
                     block + LOST_BLOCKS - 1));
    end

    // loss of signal takes precedence over the slip
    if (kind == "slip") begin
      if (!quiet_slip_valid[LOST_BLOCKS - 1]) begin
        fail($sformatf("bench: the alignment check of block %0d found no arrival ahead", block + LOST_BLOCKS - 1));
      end
      if (quiet_corr_valid[LOST_BLOCKS - 1] && (quiet_corr_drop[LOST_BLOCKS - 1] > 8'd1)) begin
        fail($sformatf("block %0d, the loss of signal, requests a slip of %0d samples", block + LOST_BLOCKS - 1,
                       quiet_corr_drop[LOST_BLOCKS - 1]));
      end
    end

    // lock over the loss
    if (kind == "lock") begin
      fell_early = 1'b0;
      for (int quiet = 0; quiet < LOST_BLOCKS - 1; quiet++) begin
        fell_early |= !quiet_lock[quiet];
      end
      if (fell_early) begin
        fail("bench: lock fell before the fourth block without a pick");
      end
      if (quiet_lock[LOST_BLOCKS - 1]) begin
        fail($sformatf("lock high at the end of block %0d, the loss of signal", block + LOST_BLOCKS - 1));
      end
    end
    $display("%0d clears of tracking, %0d with lock high", clears, clears_with_lock);

    // lock returns and stays; the decisions after it
    $display("lock: %0d rises, %0d falls; the last rise at %0.1f us", lock_rises, lock_falls, lock_rise_time / 1000.0);
    return_time = lock_rise_time;
    if (lock !== 1'b1 || return_time < lost_end_time) begin
      fail("lock did not return after the loss, or fell again");
    end else begin
      $display("lock returned %0.1f block periods after the loss", (return_time - lost_end_time) / BLOCK_NS);
      if (return_time - lost_end_time > RELOCK_BLOCKS * BLOCK_NS) begin
        fail($sformatf("lock returned %0.1f block periods after the loss, limit %0d",
                       (return_time - lost_end_time) / BLOCK_NS, RELOCK_BLOCKS));
      end
      first_returned = packet_count;
      for (int index = packet_count - 1; index >= 0; index--) begin
        if (packet_times[index] >= return_time) begin
          first_returned = index;
        end
      end
      check_decisions(first_returned);
    end

    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h after the stream", status);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
