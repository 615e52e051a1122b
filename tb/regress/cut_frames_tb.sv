`timescale 1ns / 1ps
// Two broken ADC frames in a row, after lock (case cut_frames, or the case of
// +case=NAME): frame f cut by a strobe after 9 words, frame f + 1 after 2
// words, then whole frames; 40 such pairs, 20 to 60 us apart, written into the
// case's stream. Lock must be high and STATUS[2] read 0 before the first cut
// frame; after the stream STATUS[2] must read 1 without overflow or overrun,
// and every packet must equal the model's. The build has the design's
// assertions on, and a failed one ends the run before BENCH PASS.
module cut_frames_tb;

  `include "chip_ports.svh"

  localparam int PAIRS = 40;
  localparam int FIRST_CUT_WORDS = 9;
  localparam int SECOND_CUT_WORDS = 2;

  // the cut frames of the loaded case: the word index of the strobe that ends
  // the first (-1 if every frame is whole), their count, and the pairs of a
  // frame of FIRST_CUT_WORDS words followed by one of SECOND_CUT_WORDS
  int case_first_cut = -1;
  int case_cut_frames = 0;
  int case_pairs = 0;

  task automatic find_cuts();
    int frame_start;
    int previous_length;
    int length;
    frame_start = -1;
    previous_length = FRAME_WORDS;
    for (int index = 0; index < case_words; index++) begin
      if (adc_words[index][12]) begin
        if (frame_start >= 0) begin
          length = index - frame_start;
          if (length < FRAME_WORDS) begin
            case_cut_frames++;
            if (case_first_cut < 0) begin
              case_first_cut = index;
            end
          end
          if (previous_length == FIRST_CUT_WORDS && length == SECOND_CUT_WORDS) begin
            case_pairs++;
          end
          previous_length = length;
        end
        frame_start = index;
      end
    end
  endtask

  function automatic int count_equal();
    int equal;
    equal = 0;
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      equal += int'(packets[index] === expected_packets[index]);
    end
    return equal;
  endfunction

  initial begin : main
    string name;
    logic [15:0] status;

    name = "cut_frames";
    void'($value$plusargs("case=%s", name));
    bench_name = {"cut_frames ", name};
    start_case(name, 40.0 * BLOCK_NS);
    find_cuts();
    $display("case %s: %0d cut frames, %0d pairs of %0d and %0d words, the first cut frame ended by word %0d", name,
             case_cut_frames, case_pairs, FIRST_CUT_WORDS, SECOND_CUT_WORDS, case_first_cut);
    if (case_pairs != PAIRS || case_cut_frames != 2 * PAIRS) begin
      fail($sformatf("the case holds %0d pairs and %0d cut frames, not %0d and %0d", case_pairs, case_cut_frames,
                     PAIRS, 2 * PAIRS));
      finish_bench();
    end

    // lock and no frame error before the first cut frame; the read ends 4 us before it
    while (adc_next < case_first_cut - 128) begin
      #(100.0);
    end
    spi_read(REG_STATUS, status);
    if (adc_next >= case_first_cut) begin
      fail("bench: STATUS read after the first cut frame");
    end
    $display("STATUS 0x%04h at %0.1f us, before the first cut frame; lock %0b", status, $realtime / 1000.0, lock);
    if ((status & STATUS_FRAME_ERROR) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows a frame error before any frame was cut", status));
    end
    if (lock !== 1'b1) begin
      fail("no lock before the first cut frame");
    end

    // the whole stream, then its last packets
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS + BLOCK_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // every packet as the model gives it
    if (packet_count != case_packets) begin
      fail($sformatf("%0d packets, the model gives %0d", packet_count, case_packets));
    end
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      if (packets[index] !== expected_packets[index]) begin
        fail($sformatf("packet %0d is 0x%04h, expected 0x%04h", index, packets[index], expected_packets[index]));
      end
    end
    $display("%0d packets, %0d equal to the model's; lock: %0d rises, %0d falls, last rise at %0.1f us, last fall at %0.1f us",
             packet_count, count_equal(), lock_rises, lock_falls, lock_rise_time / 1000.0, lock_fall_time / 1000.0);

    // frame error reported, no overflow or overrun
    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h after the stream", status);
    if ((status & STATUS_FRAME_ERROR) == 16'h0000) begin
      fail($sformatf("STATUS 0x%04h without the frame error", status));
    end
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
