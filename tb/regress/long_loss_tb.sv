`timescale 1ns / 1ps
// More than 16 samples lost after lock (cases long_loss_1 to long_loss_3, a
// clean signal with one echo). The run +loss=KIND:COUNT:CASE loses them 0.4
// block periods after lock rises: with control, COUNT writes of CONTROL =
// 0x0002 back to back, each ADC interface reset losing the frame in flight or
// two; with stretch, one whole frame and then COUNT frames whose strobes are
// withheld, which the interface discards as one stretch. Lock must return
// within RELOCK_BLOCKS block periods of the loss and stay high to the end,
// every channel must then hold its earliest arrival at bin 16 (+-1), and every
// decision before the loss and after lock returns must equal the data sent.
// The held delays and the frames taken are read inside the chip.
module long_loss_tb;

  `include "chip_ports.svh"

  // Relock bound in block periods from the loss. Going back to acquisition
  // takes about 14 of them (lock falls within 5, acquisition and its slip 3,
  // confirmation 2, the lock count 4), and checking the symbol alignment with
  // a second slip about 8 more. The timing loop alone, one correction a
  // block, takes about COUNT + 5, which the bound allows up to about 35 lost
  // samples but not for the stretch of 54.
  localparam int RELOCK_BLOCKS = 40;

  localparam real LOSS_DELAY_NS = 0.4 * BLOCK_NS;
  localparam int LOST_MIN = 17;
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

  // +loss=KIND:COUNT:CASE
  task automatic parse_loss(input string value, output string kind, output int count, output string name);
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
      fail($sformatf("+loss=%s: expected +loss=KIND:COUNT:CASE", value));
      finish_bench();
    end
    kind = value.substr(0, first - 1);
    count = value.substr(first + 1, second - 1).atoi();
    name = value.substr(second + 1, value.len() - 1);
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

  initial begin : main
    string value;
    string kind;
    string name;
    logic [15:0] status;
    int count;
    int packets_before;
    int symbol;
    int right;
    int wrong;
    int unchecked;
    int lost_frames;
    int delay;
    int smallest;
    realtime check_from;

    bench_name = "long_loss";
    value = "control:14:long_loss_1";
    void'($value$plusargs("loss=%s", value));
    parse_loss(value, kind, count, name);
    if (kind != "control" && kind != "stretch") begin
      fail($sformatf("unknown loss %s (control or stretch)", kind));
      finish_bench();
    end
    bench_name = {"long_loss ", value};
    start_case(name, 56.0 * BLOCK_NS);

    // lock on the clean signal: acquisition, its slip, the lock count and
    // six blocks of the alignment check take about 13 block periods
    wait_lock(20.0 * BLOCK_NS);
    if (lock !== 1'b1) begin
      fail("no lock on the clean signal");
      finish_bench();
    end
    #(LOSS_DELAY_NS);

    // the loss
    packets_before = packet_count;
    loss_time = $realtime;
    lost = 1'b1;
    if (kind == "control") begin
      repeat (count) begin
        spi_write(REG_CONTROL, CONTROL_ADC_RESET);
      end
      $display("%0d ADC interface resets from %0.1f us to %0.1f us", count, loss_time / 1000.0, $realtime / 1000.0);
    end else begin
      withhold_strobes(count);
      $display("stretch of %0d frames from %0.1f us", count, loss_time / 1000.0);
    end

    // A frame error from the stretch alone. STATUS is read within the
    // stream, because the idle words after it can raise the bit.
    wait_until(loss_time + BLOCK_NS);
    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h one block period after the loss", status);
    if (kind == "stretch" && (status & STATUS_FRAME_ERROR) == 16'h0000) begin
      fail($sformatf("STATUS 0x%04h without the frame error of the stretch", status));
    end
    if (kind == "control" && (status & STATUS_FRAME_ERROR) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows a frame error, which an ADC interface reset does not give", status));
    end

    // the rest of the stream
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // samples lost: the frames of the stream that the interface did not take
    lost_frames = case_words / FRAME_WORDS - frames_taken;
    $display("%0d frames sent, %0d taken: %0d samples lost", case_words / FRAME_WORDS, frames_taken, lost_frames);
    if (lost_frames < LOST_MIN) begin
      fail($sformatf("bench: %0d samples lost, at least %0d planned", lost_frames, LOST_MIN));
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

    // the earliest arrival at bin 16 on every channel
    for (int c = 0; c < 8; c++) begin
      smallest = 256;
      for (int l = 0; l < LANES; l++) begin
        delay = int'(dut.u_core.u_detector.u_delays.held_delay[c][l]);
        if (dut.u_core.u_detector.u_delays.held_valid[c][l] && delay < smallest) begin
          smallest = delay;
        end
      end
      $display("channel %0d: earliest held delay %0d", c, smallest);
      if (smallest < ORIGIN - 1 || smallest > ORIGIN + 1) begin
        fail($sformatf("channel %0d holds its earliest arrival at %0d at the end, expected 16 (+-1)", c, smallest));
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
