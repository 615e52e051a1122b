`timescale 1ns / 1ps
// Start-up with two arrivals 130 to 220 samples apart (cases wide_spread_a, _b,
// _c and _c_drift): A at a random sweep phase, B s samples later, A the
// strongest arrival of all. Every packet must equal the model's, lock must
// rise within LOCK_BLOCKS block periods of the release of rst_n, every
// decision after it must equal the data sent, and
// at the last packet with lock high each channel must hold its arrival: A's
// channels bin 16 within one bin and B's 16 + s within 1.5 bins (delays.hex
// of the case).
// The held delays are read inside the detector, which the ports do not show.
module wide_spread_tb;

  `include "chip_ports.svh"

  // Lock bound in block periods from the release of rst_n. Acquisition
  // searches block 0 while block 1 comes in and slips up to 255 samples at
  // the start of block 2, which is searched without lanes: 4. Checking the
  // symbol alignment for about six blocks, then a second slip decided there,
  // again a block ignored, up to 255 samples slipped and a first block
  // without lanes: 10 more. Lock after four blocks of the loop and six
  // compared blocks of every held arrival, and the block in which the
  // detector raises it: 7 more, so 21. Under drift a held arrival can move
  // two bins in one block, and its counts start again: 6 more. Seven blocks
  // of margin.
  localparam int LOCK_BLOCKS = 34;

  // the cases give 52 blocks, so 16 packets follow lock at the bound
  localparam int LOCKED_PACKETS_MIN = 16;

  localparam int LANES = duckweed_pkg::N_LANES;
  localparam int ORIGIN = 16;

  // delay of each channel's arrival after the earliest, in 1/256 sample
  logic [15:0] arrival_delays [8];

  // the detector's held delays when each packet is captured
  logic [7:0][LANES-1:0][7:0] packet_held_delay [PACKETS_MAX];
  logic [7:0][LANES-1:0] packet_held_valid [PACKETS_MAX];

  always @(packet_count) begin : held_sample
    if (packet_count > 0 && packet_count <= PACKETS_MAX) begin
      packet_held_delay[packet_count - 1] = dut.u_core.u_detector.u_delays.held_delay;
      packet_held_valid[packet_count - 1] = dut.u_core.u_detector.u_delays.held_valid;
    end
  end

  // the first rise of lock
  realtime first_rise_time = 0.0;
  bit rose = 1'b0;

  always @(posedge lock) begin : first_rise
    if (rst_n && !rose) begin
      first_rise_time = $realtime;
      rose = 1'b1;
    end
  end

  // The held delays of one packet against the arrivals: a channel of delay 0
  // holds one within one bin of 16; any other one within 1.5 bins of the
  // delay of the first such channel plus its own, because each held delay
  // rounds an arrival between two bins and drift can leave A one bin
  // off 16.
  task automatic check_held(input int index);
    int origin_channel;
    int origin;
    int distance;
    int target;
    int tolerance;
    int delay;
    bit found;
    string held;
    origin_channel = -1;
    for (int c = 7; c >= 0; c--) begin
      if (arrival_delays[c] == 16'd0) begin
        origin_channel = c;
      end
    end
    if (origin_channel < 0) begin
      fail("bench: delays.hex gives no channel at the earliest arrival");
      return;
    end
    origin = ORIGIN;
    distance = 2;
    for (int l = 0; l < LANES; l++) begin
      delay = int'(packet_held_delay[index][origin_channel][l]);
      if (packet_held_valid[index][origin_channel][l] && (delay - ORIGIN) * (delay - ORIGIN) < distance) begin
        distance = (delay - ORIGIN) * (delay - ORIGIN);
        origin = delay;
      end
    end
    for (int c = 0; c < 8; c++) begin
      target = arrival_delays[c] == 16'd0 ? ORIGIN * 256 : origin * 256 + int'(arrival_delays[c]);
      tolerance = arrival_delays[c] == 16'd0 ? 256 : 384;
      found = 1'b0;
      held = "";
      for (int l = 0; l < LANES; l++) begin
        if (packet_held_valid[index][c][l]) begin
          delay = int'(packet_held_delay[index][c][l]);
          held = {held, $sformatf(" %0d", delay)};
          if (delay * 256 >= target - tolerance && delay * 256 <= target + tolerance) begin
            found = 1'b1;
          end
        end
      end
      $display("channel %0d holds%s, its arrival %0.2f samples after the earliest, expected %0.2f (+-%0.1f)", c,
               held == "" ? " nothing" : held, real'(arrival_delays[c]) / 256.0, real'(target) / 256.0,
               real'(tolerance) / 256.0);
      if (!found) begin
        fail($sformatf("channel %0d holds%s at packet %0d, expected %0.2f (+-%0.1f)", c, held == "" ? " nothing" : held,
                       index, real'(target) / 256.0, real'(tolerance) / 256.0));
      end
    end
  endtask

  initial begin : main
    string name;
    logic [15:0] status;
    int symbol;
    int checked;
    int right;
    int right_before;
    int right_after;
    int last_locked;

    name = "wide_spread_a";
    void'($value$plusargs("case=%s", name));
    bench_name = {"wide_spread ", name};
    start_case(name, 56.0 * BLOCK_NS);
    for (int c = 0; c < 8; c++) begin
      arrival_delays[c] = 16'hffff;
    end
    $readmemh({cases_dir, "/", name, "/delays.hex"}, arrival_delays);
    for (int c = 0; c < 8; c++) begin
      if (arrival_delays[c] == 16'hffff) begin
        fail($sformatf("case %s: delays.hex gives no delay for channel %0d", name, c));
        finish_bench();
      end
    end

    // the whole stream, then its last packets
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS + BLOCK_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // lock in time
    $display("lock: %0d rises, %0d falls, first rise at %0.1f us, %0.1f block periods after reset", lock_rises,
             lock_falls, first_rise_time / 1000.0, (first_rise_time - release_time) / BLOCK_NS);
    if (!rose) begin
      fail("lock never rose");
      finish_bench();
    end
    if (first_rise_time - release_time > LOCK_BLOCKS * BLOCK_NS) begin
      fail($sformatf("lock rose %0.1f block periods after reset, limit %0d", (first_rise_time - release_time) / BLOCK_NS,
                     LOCK_BLOCKS));
    end

    // every packet as the model gives it, so that packet k decides the
    // symbol of line k of symbols.hex; the packets skip the symbols of the
    // blocks around a slip, so a count of block periods cannot number them
    if (packet_count != case_packets) begin
      fail($sformatf("%0d packets, the model gives %0d", packet_count, case_packets));
    end
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      if (packets[index] !== expected_packets[index]) begin
        fail($sformatf("packet %0d is 0x%04h, expected 0x%04h", index, packets[index], expected_packets[index]));
      end
    end

    // every decision after lock rises equals the data sent; the neighbouring
    // packets' symbols are counted to show a decision one symbol apart
    checked = 0;
    right = 0;
    right_before = 0;
    right_after = 0;
    last_locked = -1;
    for (int index = 0; index < packet_count; index++) begin
      if (packet_locked[index]) begin
        last_locked = index;
      end
      if (packet_times[index] < first_rise_time) begin
        continue;
      end
      symbol = index;
      if (symbol >= case_packets) begin
        fail($sformatf("packet %0d is beyond the case", index));
        continue;
      end
      checked++;
      if (decided_bits(packets[index]) == sent_symbols[symbol][1:0]) begin
        right++;
      end else begin
        fail($sformatf("packet %0d (0x%04h) decides %02b, sent %02b", index, packets[index],
                       decided_bits(packets[index]), sent_symbols[symbol][1:0]));
      end
      if (symbol > 0 && decided_bits(packets[index]) == sent_symbols[symbol - 1][1:0]) begin
        right_before++;
      end
      if (symbol + 1 < case_packets && decided_bits(packets[index]) == sent_symbols[symbol + 1][1:0]) begin
        right_after++;
      end
    end
    $display("%0d packets; decisions after lock: %0d of %0d equal the data sent (the symbol before %0d, after %0d)",
             packet_count, right, checked, right_before, right_after);
    if (checked < LOCKED_PACKETS_MIN) begin
      fail($sformatf("%0d packets after lock, at least %0d expected", checked, LOCKED_PACKETS_MIN));
    end

    // held delays at the last packet with lock high
    if (last_locked < 0) begin
      fail("no packet with lock high");
    end else begin
      $display("held delays at packet %0d, the last with lock high:", last_locked);
      check_held(last_locked);
    end

    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h, lock %0b", status, lock);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
