`timescale 1ns / 1ps
// Two broken ADC frames in a row, after lock (case lost_samples, a clean
// signal): frame f cut by a strobe after 9 words, frame f + 1 after 2 words,
// then whole frames; 40 such pairs, 20 to 60 us apart (chosen by +seed).
// The build has the design's assertions on, and a failed one ends the run
// before BENCH PASS. STATUS[2] must read 1, and packets must keep coming.
module cut_frames_tb;

  `include "chip_ports.svh"

  localparam int PAIRS = 40;
  localparam int FIRST_CUT_WORDS = 9;
  localparam int SECOND_CUT_WORDS = 2;
  localparam int GAP_MIN_NS = 20000;
  localparam int GAP_MAX_NS = 60000;

  // one packet a block period; a block without contributions leaves one out
  localparam real PACKET_GAP_MAX_NS = 2.5 * BLOCK_NS;
  localparam int BLOCKS_AFTER = 4;
  localparam int PACKETS_AFTER_MIN = 3;

  // own random numbers, so that a seed gives one run
  logic [31:0] random_state = 32'h9E3779B9;

  function automatic int random_between(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  initial begin : main
    int seed;
    logic [15:0] status;
    realtime first_cut_time;
    int lock_packet;
    int packets_after;
    real gap_ns;
    real gap_max_ns;

    bench_name = "cut_frames";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed);
    start_case("lost_samples", 40.0 * BLOCK_NS);

    // lock on the clean signal, with no frame error yet
    wait_lock(12.0 * BLOCK_NS);
    if (lock !== 1'b1) begin
      fail("no lock on the clean signal");
      finish_bench();
    end
    lock_packet = packet_count;
    spi_read(REG_STATUS, status);
    if ((status & STATUS_FRAME_ERROR) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows a frame error before any frame was cut", status));
    end

    // the pairs of cut frames
    first_cut_time = $realtime;
    for (int pair = 0; pair < PAIRS; pair++) begin
      #(real'(random_between(GAP_MIN_NS, GAP_MAX_NS)));
      adc_cut_next(FIRST_CUT_WORDS);
      adc_cut_next(SECOND_CUT_WORDS);
    end
    while (adc_frames_cut < 2 * PAIRS && adc_on) begin
      #(1000.0);
    end
    $display("%0d frames cut in %0d pairs from %0.1f us to %0.1f us", adc_frames_cut, PAIRS,
             first_cut_time / 1000.0, $realtime / 1000.0);
    if (adc_frames_cut != 2 * PAIRS) begin
      fail($sformatf("bench: %0d frames cut, %0d planned", adc_frames_cut, 2 * PAIRS));
    end

    // frame error reported
    wait_cycles(20);
    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h after the cut frames", status);
    if ((status & STATUS_FRAME_ERROR) == 16'h0000) begin
      fail($sformatf("STATUS 0x%04h without the frame error", status));
    end
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end

    // packets keep coming through the cut frames and after them
    packets_after = packet_count;
    #(BLOCKS_AFTER * BLOCK_NS);
    packets_after = packet_count - packets_after;
    gap_max_ns = 0.0;
    for (int index = lock_packet + 1; index < packet_count; index++) begin
      gap_ns = packet_times[index] - packet_times[index - 1];
      if (gap_ns > gap_max_ns) begin
        gap_max_ns = gap_ns;
      end
    end
    $display("%0d packets after lock, the longest gap %0.2f block periods; %0d packets in the %0d blocks after the cuts",
             packet_count - lock_packet, gap_max_ns / BLOCK_NS, packets_after, BLOCKS_AFTER);
    if (gap_max_ns > PACKET_GAP_MAX_NS) begin
      fail($sformatf("a gap of %0.2f block periods between packets", gap_max_ns / BLOCK_NS));
    end
    if (packets_after < PACKETS_AFTER_MIN) begin
      fail($sformatf("%0d packets in the %0d blocks after the cuts", packets_after, BLOCKS_AFTER));
    end
    finish_bench();
  end

endmodule
