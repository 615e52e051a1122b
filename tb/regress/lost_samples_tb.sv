`timescale 1ns / 1ps
// Samples lost after lock (case lost_samples, a clean signal): with
// +loss=control three writes of CONTROL = 0x0002 back to back, each losing
// the ADC frame in flight or two; with +loss=cut three frames cut by the next
// strobe after 8 words, 3 us apart. The held delays then lie 3 to 6 bins
// before bin 16. Lock must return within RELOCK_BLOCKS block periods and stay
// high to the end of the stream, and every decision must equal the data sent.
// With +case=NAME the loss is written into the case's stream and the bench
// adds none: every packet must equal the model's, and lock must return within
// RELOCK_BLOCKS block periods of its fall and stay high to the end.
module lost_samples_tb;

  `include "chip_ports.svh"

  // Relock bound, from the specification's timing loop and lock: at most 6
  // samples lost (an ADC interface reset loses one or two frames); 2 blocks
  // for the picks at the new bin to be confirmed; one correction a block, each
  // seen two blocks after its request, so the held delays are back at bin 16
  // 6 + 2 blocks later; lock three blocks after they reach bin 15; 5 blocks of
  // margin.
  localparam int RELOCK_BLOCKS = 18;

  // where the loss starts: this long after lock rises
  localparam real LOSS_DELAY_NS = 0.4 * BLOCK_NS;
  localparam int CUT_FRAMES = 3;
  localparam int CUT_WORDS = 8;
  localparam real CUT_SPACING_NS = 3000.0;
  localparam int ADC_RESETS = 3;

  // the first fall of lock after the reset
  realtime first_fall_time = 0.0;
  bit fell = 1'b0;

  always @(negedge lock) begin : first_fall
    if (rst_n && !fell) begin
      first_fall_time = $realtime;
      fell = 1'b1;
    end
  end

  initial begin : main
    string loss;
    string name;
    string origin;
    logic [15:0] status;
    realtime loss_time;
    int packets_before;
    int symbol;
    int right;
    int wrong;

    bench_name = "lost_samples";
    loss = "control";
    name = "lost_samples";
    void'($value$plusargs("loss=%s", loss));
    if ($value$plusargs("case=%s", name)) begin
      loss = "case";
    end
    if (loss != "control" && loss != "cut" && loss != "case") begin
      fail($sformatf("unknown loss %s (control or cut)", loss));
      finish_bench();
    end
    bench_name = {"lost_samples ", loss == "case" ? name : loss};
    start_case(name, 48.0 * BLOCK_NS);

    // lock on the clean signal
    wait_lock(12.0 * BLOCK_NS);
    if (lock !== 1'b1) begin
      fail("no lock on the clean signal");
      finish_bench();
    end
    #(LOSS_DELAY_NS);

    // the loss
    packets_before = packet_count;
    loss_time = $realtime;
    origin = "the loss";
    if (loss == "case") begin
      $display("the loss is in the stream of case %s", name);
    end else if (loss == "control") begin
      repeat (ADC_RESETS) begin
        spi_write(REG_CONTROL, CONTROL_ADC_RESET);
      end
      $display("%0d ADC interface resets from %0.1f us", ADC_RESETS, loss_time / 1000.0);
    end else begin
      repeat (CUT_FRAMES) begin
        adc_cut_next(CUT_WORDS);
        #(CUT_SPACING_NS);
      end
      $display("%0d frames cut after %0d words from %0.1f us (%0d cut)", CUT_FRAMES, CUT_WORDS,
               loss_time / 1000.0, adc_frames_cut);
      if (adc_frames_cut != CUT_FRAMES) begin
        fail($sformatf("bench: %0d frames cut, %0d planned", adc_frames_cut, CUT_FRAMES));
      end
    end

    // the rest of the stream
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // With the loss in the case's stream, the bench sees it only by the fall
    // of lock, and the model gives every packet.
    if (loss == "case") begin
      packets_before = packet_count;
      loss_time = lock_falls > 0 ? first_fall_time : $realtime;
      origin = "the fall of lock";
    end

    // lock returns in time and stays
    $display("lock: %0d rises, %0d falls, last rise at %0.1f us, last fall at %0.1f us", lock_rises, lock_falls,
             lock_rise_time / 1000.0, lock_fall_time / 1000.0);
    if (lock !== 1'b1 && loss == "case") begin
      fail($sformatf("lock fell at %0.1f us and did not return", lock_fall_time / 1000.0));
    end else if (lock !== 1'b1) begin
      fail($sformatf("lock fell %0.1f blocks after the loss and did not return", (lock_fall_time - loss_time) / BLOCK_NS));
    end else if (lock_falls > 1) begin
      fail($sformatf("lock fell %0d times", lock_falls));
    end else if (lock_falls == 1) begin
      $display("lock returned %0.1f blocks after %s", (lock_rise_time - loss_time) / BLOCK_NS, origin);
      if (lock_rise_time - loss_time > RELOCK_BLOCKS * BLOCK_NS) begin
        fail($sformatf("lock returned %0.1f blocks after %s, limit %0d", (lock_rise_time - loss_time) / BLOCK_NS,
                       origin, RELOCK_BLOCKS));
      end
    end

    // packets before the loss (with the loss in the case, every packet) as
    // the model gives them
    for (int index = 0; index < packets_before && index < case_packets; index++) begin
      if (packets[index] !== expected_packets[index]) begin
        fail($sformatf("packet %0d is 0x%04h, expected 0x%04h", index, packets[index], expected_packets[index]));
      end
    end

    // Every decision equals the data sent. With the loss in the case, packet
    // n decides the symbol of the model's packet n. Otherwise no block is
    // lost with the samples, so a packet decides the symbol of the model's
    // packet one block period apart for each period since the first packet.
    right = 0;
    wrong = 0;
    for (int index = 0; index < packet_count; index++) begin
      symbol = loss == "case" ? index : packet_symbol(index);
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
    $display("%0d packets (%0d checked against the model), %0d decisions equal the data sent, %0d differ", packet_count,
             packets_before, right, wrong);
    if (loss == "case" && packet_count != case_packets) begin
      fail($sformatf("%0d packets, the model gives %0d", packet_count, case_packets));
    end else if (packet_count < case_packets - 2) begin
      fail($sformatf("%0d packets, the stream gives %0d without the loss", packet_count, case_packets));
    end

    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h", status);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
