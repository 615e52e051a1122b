`timescale 1ns / 1ps
// Two broken ADC frames in a row, after lock: frame f cut by a strobe after 9
// words, frame f + 1 after 2 words, then whole frames; 40 such pairs, 20 to
// 60 us apart. With +case=NAME the pairs are written into the case's stream:
// lock must be high and STATUS[2] read 0 before the first cut frame,
// STATUS[2] must read 1 after the stream, and every packet must equal the
// model's. Otherwise the bench cuts the frames of case lost_samples (a clean
// signal) at times chosen by +seed: STATUS[2] must read 1, and packets must
// keep coming. The build has the design's assertions on, and a failed one
// ends the run before BENCH PASS.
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

  // Word index of the strobe that ends the first cut frame of the loaded
  // case, -1 if every frame is whole; the count of cut frames.
  int case_first_cut = -1;
  int case_cut_frames = 0;

  task automatic find_cuts();
    int frame_start;
    frame_start = -1;
    for (int index = 0; index < case_words; index++) begin
      if (adc_words[index][12]) begin
        if (frame_start >= 0 && index - frame_start < FRAME_WORDS) begin
          case_cut_frames++;
          if (case_first_cut < 0) begin
            case_first_cut = index;
          end
        end
        frame_start = index;
      end
    end
  endtask

  // the case's stream as written, every packet against the model
  task automatic run_case_stream(input string name);
    logic [15:0] status;
    bench_name = {"cut_frames ", name};
    start_case(name, 40.0 * BLOCK_NS);
    find_cuts();
    $display("case %s: %0d cut frames, the first ended by the strobe of word %0d", name, case_cut_frames,
             case_first_cut);
    if (case_cut_frames == 0) begin
      fail("the case holds no cut frame");
      finish_bench();
    end

    // no frame error before the first cut frame; the read ends 4 us before it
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
  endtask

  function automatic int count_equal();
    int equal;
    equal = 0;
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      equal += int'(packets[index] === expected_packets[index]);
    end
    return equal;
  endfunction

  // cuts made by the bench at times chosen by the seed, on case lost_samples
  task automatic run_seeded();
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
  endtask

  initial begin : main
    string name;
    if ($value$plusargs("case=%s", name)) begin
      run_case_stream(name);
    end else begin
      run_seeded();
    end
  end

endmodule
