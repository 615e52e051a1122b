`timescale 1ns / 1ps
// Samples lost after lock with an echo about 32 samples after the first
// arrival (cases first_arrival_1 to first_arrival_3). The run +loss=COUNT:CASE
// lets 16 blocks of the case pass and then sends one whole frame and COUNT
// frames whose strobes are withheld, which the interface discards as one
// stretch. With COUNT 32 the first arrival lies at bin 240 after the loss and
// the echo within a bin of the origin. Lock must return within RELOCK_BLOCKS
// block periods of the loss and stay high to the end, every channel must then
// hold its first arrival, the strongest, at bin 16 (+-1), and every decision
// before the loss and after lock returns must equal the data sent. The held
// delays and the frames taken and dechirped are read inside the chip.
module first_arrival_tb;

  `include "chip_ports.svh"

  // Relock bound in block periods from the loss. Going back to acquisition
  // takes about 20 of them, and a slip of the symbol alignment check about 8
  // more. The stream runs about 42 block periods after the loss, so at least
  // 12 are left for the decisions after lock returns.
  localparam int RELOCK_BLOCKS = 30;

  localparam int LOSS_BLOCK = 16;
  localparam int LANES = duckweed_pkg::N_LANES;
  localparam int ORIGIN = 16;

  // lock after the loss: the first fall, the first rise after it, and falls after that
  realtime loss_time = 0.0;
  bit lost = 1'b0;
  bit fell = 1'b0;
  bit returned = 1'b0;
  realtime fall_time = 0.0;
  realtime return_time = 0.0;
  int falls_after_return = 0;

  always @(negedge lock) begin : fall_after_loss
    if (rst_n && lost) begin
      if (returned) begin
        falls_after_return++;
      end else if (!fell) begin
        fell = 1'b1;
        fall_time = $realtime;
      end
    end
  end

  always @(posedge lock) begin : return_after_loss
    if (rst_n && fell && !returned) begin
      returned = 1'b1;
      return_time = $realtime;
    end
  end

  // whole frames taken by the ADC interface: the sample of channel 7 ends one
  int frames_taken = 0;

  always @(posedge dut.u_core.u_adc_if.clk) begin : frame_count
    if (dut.u_core.u_adc_if.sample_valid && dut.u_core.u_adc_if.sample_channel == 3'd7) begin
      frames_taken++;
    end
  end

  // Block alignment: the frames that the dechirp has taken, dropped ones
  // included, at the end of its last block. Together with the frames lost it
  // tells how far the arrivals have moved in the block since a given block.
  int frames_dechirped = 0;
  int block_end_frames = 0;

  always @(posedge dut.u_core.u_dechirp.clk) begin : block_alignment
    if (dut.u_core.u_dechirp.frame_end) begin
      frames_dechirped++;
      if (dut.u_core.u_dechirp.block_end) begin
        block_end_frames = frames_dechirped;
      end
    end
  end

  // +loss=COUNT:CASE
  task automatic parse_loss(input string value, output int count, output string name);
    int colon;
    colon = -1;
    for (int index = 0; index < value.len(); index++) begin
      if (value[index] == ":" && colon < 0) begin
        colon = index;
      end
    end
    if (colon <= 0 || colon >= value.len() - 1) begin
      fail($sformatf("+loss=%s: expected +loss=COUNT:CASE", value));
      finish_bench();
    end
    count = value.substr(0, colon - 1).atoi();
    name = value.substr(colon + 1, value.len() - 1);
  endtask

  // Withhold the strobes of count frames after the next whole one; both lie
  // ahead of the word being launched.
  task automatic withhold_strobes(input int count);
    int whole;
    whole = adc_next / FRAME_WORDS + 2;
    if ((whole + count + 1) * FRAME_WORDS >= case_words) begin
      fail("bench: the stretch runs past the stream");
      finish_bench();
    end
    for (int frame = whole; frame <= whole + count + 1; frame++) begin
      if (!adc_words[frame * FRAME_WORDS][12]) begin
        fail($sformatf("bench: word %0d of the case is no strobe", frame * FRAME_WORDS));
        finish_bench();
      end
    end
    for (int frame = whole + 1; frame <= whole + count; frame++) begin
      adc_words[frame * FRAME_WORDS][12] = 1'b0;
    end
    $display("frame %0d of the stream whole, the strobes of frames %0d to %0d withheld", whole, whole + 1,
             whole + count);
  endtask

  // the earliest valid held delay of a channel, 256 if none
  function automatic int earliest_held(input int channel);
    int delay;
    int smallest;
    smallest = 256;
    for (int l = 0; l < LANES; l++) begin
      delay = int'(dut.u_core.u_detector.u_delays.held_delay[channel][l]);
      if (dut.u_core.u_detector.u_delays.held_valid[channel][l] && delay < smallest) begin
        smallest = delay;
      end
    end
    return smallest;
  endfunction

  // whether a channel holds a delay within one bin of a bin
  function automatic bit holds_near(input int channel, input int bin);
    int delay;
    for (int l = 0; l < LANES; l++) begin
      delay = int'(dut.u_core.u_detector.u_delays.held_delay[channel][l]);
      if (dut.u_core.u_detector.u_delays.held_valid[channel][l] && delay >= bin - 1 && delay <= bin + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string held_list(input int channel);
    string text;
    text = "";
    for (int l = 0; l < LANES; l++) begin
      if (dut.u_core.u_detector.u_delays.held_valid[channel][l]) begin
        text = {text, $sformatf(" %0d", dut.u_core.u_detector.u_delays.held_delay[channel][l])};
      end else begin
        text = {text, " -"};
      end
    end
    return text;
  endfunction

  initial begin : main
    string value;
    string name;
    logic [15:0] status;
    int count;
    int packets_before;
    int symbol;
    int right;
    int wrong;
    int unchecked;
    int lost_frames;
    int frames_before;
    int moved;
    int first_bin;
    int first_before [8];
    realtime check_from;

    bench_name = "first_arrival";
    value = "32:first_arrival_1";
    void'($value$plusargs("loss=%s", value));
    parse_loss(value, count, name);
    bench_name = {"first_arrival ", value};
    start_case(name, 64.0 * BLOCK_NS);

    // lock on the clean signal, then the first 16 blocks of the stream
    wait_lock(20.0 * BLOCK_NS);
    while (adc_next < LOSS_BLOCK * BLOCK_WORDS) begin
      #(ADC_PERIOD_NS);
    end
    if (lock !== 1'b1) begin
      fail($sformatf("lock low after %0d blocks of the clean signal", LOSS_BLOCK));
      finish_bench();
    end

    // Before the loss every channel holds its first arrival at the origin;
    // that bin and the block alignment are the reference for the end.
    frames_before = block_end_frames;
    $display("%0d frames dechirped at the last block end before the loss", frames_before);
    for (int c = 0; c < 8; c++) begin
      first_before[c] = earliest_held(c);
      $display("channel %0d before the loss: held delays%s", c, held_list(c));
      if (first_before[c] < ORIGIN - 1 || first_before[c] > ORIGIN + 1) begin
        fail($sformatf("channel %0d holds its earliest arrival at %0d before the loss, expected 16 (+-1)", c,
                       first_before[c]));
      end
    end

    // the loss
    packets_before = packet_count;
    loss_time = $realtime;
    lost = 1'b1;
    withhold_strobes(count);
    $display("stretch of %0d frames from %0.1f us", count, loss_time / 1000.0);

    // A frame error from the stretch. STATUS is read within the stream,
    // because the idle words after it can raise the bit.
    wait_until(loss_time + BLOCK_NS);
    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h one block period after the loss", status);
    if ((status & STATUS_FRAME_ERROR) == 16'h0000) begin
      fail($sformatf("STATUS 0x%04h without the frame error of the stretch", status));
    end

    // the rest of the stream
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // samples lost: the frames of the stream that the interface did not take
    lost_frames = case_words / FRAME_WORDS - frames_taken;
    $display("%0d frames sent, %0d taken: %0d samples lost", case_words / FRAME_WORDS, frames_taken, lost_frames);
    if (lost_frames != count) begin
      fail($sformatf("bench: %0d samples lost, %0d planned", lost_frames, count));
    end

    // Lock returns in time and stays. Decisions are checked from its return;
    // if it never fell, from three block periods after the loss, when no
    // window holds a lost sample any more.
    $display("lock: %0d rises, %0d falls in all", lock_rises, lock_falls);
    check_from = 0.0;
    if (!fell) begin
      $display("lock did not fall after the loss");
      check_from = loss_time + 3.0 * BLOCK_NS;
      if (lock !== 1'b1) begin
        fail("lock low at the end");
      end
    end else if (!returned) begin
      fail($sformatf("lock fell %0.1f block periods after the loss and did not return", (fall_time - loss_time) / BLOCK_NS));
    end else begin
      $display("lock fell %0.1f and returned %0.1f block periods after the loss", (fall_time - loss_time) / BLOCK_NS,
               (return_time - loss_time) / BLOCK_NS);
      check_from = return_time;
      if (return_time - loss_time > RELOCK_BLOCKS * BLOCK_NS) begin
        fail($sformatf("lock returned %0.1f block periods after the loss, limit %0d", (return_time - loss_time) / BLOCK_NS,
                       RELOCK_BLOCKS));
      end
      if (falls_after_return > 0 || lock !== 1'b1) begin
        fail($sformatf("lock not held to the end: %0d falls after its return", falls_after_return));
      end
    end

    // The first arrival at bin 16 on every channel. Since the reference
    // block, the stream has lost lost_frames frames and the dechirp has taken
    // the frames of whole blocks, less its repeats and plus its drops, so
    // every arrival has moved this many bins earlier (mod 256).
    moved = (block_end_frames + lost_frames - frames_before) % 256;
    if (moved > 128) begin
      moved -= 256;
    end
    $display("%0d frames dechirped at the last block end: arrivals moved %0d bins earlier since the loss",
             block_end_frames, moved);
    for (int c = 0; c < 8; c++) begin
      first_bin = (first_before[c] - moved + 256) % 256;
      $display("channel %0d: first arrival at bin %0d, held delays%s", c, first_bin, held_list(c));
      if (first_bin < ORIGIN - 1 || first_bin > ORIGIN + 1) begin
        fail($sformatf("channel %0d has its first arrival at bin %0d at the end, expected 16 (+-1); held delays%s", c,
                       first_bin, held_list(c)));
      end else if (!holds_near(c, first_bin)) begin
        fail($sformatf("channel %0d does not hold its first arrival at bin %0d; held delays%s", c, first_bin,
                       held_list(c)));
      end
    end

    // Every decision before the loss and after lock returns equals the data
    // sent; a packet decides the symbol one block period apart for each
    // period since the first packet.
    right = 0;
    wrong = 0;
    unchecked = 0;
    for (int index = 0; index < packet_count; index++) begin
      if (index >= packets_before && (check_from == 0.0 || packet_times[index] < check_from)) begin
        unchecked++;
        continue;
      end
      symbol = packet_symbol(index);
      if (symbol >= case_packets) begin
        fail($sformatf("packet %0d decides symbol %0d, beyond the case", index, symbol));
      end else if (decided_bits(packets[index]) == sent_symbols[symbol][1:0]) begin
        right++;
      end else begin
        wrong++;
        fail($sformatf("packet %0d (0x%04h) decides %02b, sent %02b", index, packets[index],
                       decided_bits(packets[index]), sent_symbols[symbol][1:0]));
      end
    end
    $display("%0d packets, %0d before the loss, %0d after it not checked: %0d decisions equal the data sent, %0d differ",
             packet_count, packets_before, unchecked, right, wrong);

    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h after the stream", status);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
