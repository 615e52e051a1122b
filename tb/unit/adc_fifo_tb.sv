// Unit bench: ADC interface and its FIFO over several clock ratios, with the chip's resets
`timescale 1ns / 1ps

module adc_fifo_tb;

  localparam int MAX_FRAMES = 8192;

  // Resets
  localparam int CHIP_RESET = 0;
  localparam int ADC_RESET = 1;
  localparam int CORE_RESET = 2;
  localparam int BOTH_RESETS = 3;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] FRAMES_DROPPED = 7'h08;

  // Frame kinds
  localparam int NORMAL = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int NO_STROBE = 3;

  real         core_half = 4.255;
  real         adc_half = 15.53;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk_int;
  logic        sys_rst_n;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        rd_rst_n;
  logic        core_soft_reset_req;
  logic        adc_soft_reset_req;
  logic [11:0] adc_data = 12'd0;
  logic        adc_frame = 1'b0;
  logic        sink_enable = 1'b1;
  logic        sink_ready;

  logic        reg_write = 1'b0;
  logic [6:0]  reg_addr = FRAMES_DROPPED;
  logic [15:0] reg_wdata = 16'd0;
  logic [15:0] reg_rdata;

  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        frame_error;
  logic        frame_dropped;
  logic        overflow;

  // Stimulus: every frame has an index, a kind and 17 words
  int          frame_kind [MAX_FRAMES];
  logic [11:0] frame_words [MAX_FRAMES][17];
  bit          delivered [MAX_FRAMES];
  realtime     strobe_time [MAX_FRAMES];
  realtime     last_word_time [MAX_FRAMES];
  int          next_index = 0;
  int          word_queue [$];
  int          driving_index = -1;
  int          driving_word = 0;

  // Receiver state and event counters
  logic [11:0] received [16];
  int          next_channel = 0;
  bit          broken = 1'b0;
  int          last_delivered = -1;
  int          partial_count = 0;
  int          error_count = 0;
  int          overflow_count = 0;
  int          dropped_count = 0;
  int          sample_count = 0;
  int          last_sample_cycle = -100;
  int          cycle = 0;
  int          errors = 0;

  always #(core_half) clk = ~clk;
  always #(adc_half) adc_clk = ~adc_clk;

  // Resets as the chip applies them: rst_n, and the soft resets of CONTROL
  clk_rst u_clk_rst (
    .clk_core            (clk),
    .adc_clk             (adc_clk),
    .spi_sclk            (1'b0),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .clk                 (),
    .adc_clk_out         (adc_clk_int),
    .spi_clk             (),
    .out_clk_int         (),
    .out_clk_fwd         (),
    .sys_rst_n           (sys_rst_n),
    .core_rst_n          (core_rst_n),
    .adc_rst_n           (adc_rst_n),
    .adc_rd_rst_n        (rd_rst_n),
    .out_rst_n           ()
  );

  regfile u_regfile (
    .clk                 (clk),
    .rst_n               (sys_rst_n),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .adc_overflow        (overflow),
    .pipeline_overrun    (1'b0),
    .frame_error         (frame_error),
    .frame_dropped       (frame_dropped),
    .lock                (1'b0),
    .search_done         (1'b0),
    .search_cycles       (16'd0),
    .dop_inc             (24'd0),
    .symbol_count        (16'd0),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .threshold           (),
    .soft_shift          (),
    .dop_shift           (),
    .irq                 ()
  );

  // The dechirp takes samples only while the core datapath is out of reset
  assign sink_ready = core_rst_n & sink_enable;

  adc_if u_adc_if (
    .adc_clk        (adc_clk_int),
    .adc_rst_n      (adc_rst_n),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .clk            (clk),
    .rst_n          (rd_rst_n),
    .sink_ready     (sink_ready),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .frame_error    (frame_error),
    .frame_dropped  (frame_dropped),
    .overflow       (overflow)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Frame generation; word 0 carries the index so that a frame can be found
  task automatic add_frame(input int kind);
    int length;
    int index;
    index = next_index;
    next_index++;
    frame_kind[index] = kind;
    for (int w = 0; w < 17; w++) begin
      frame_words[index][w] = 12'($urandom);
    end
    frame_words[index][0] = 12'(index);
    strobe_time[index] = 0.0;
    last_word_time[index] = 0.0;
    length = (kind == SHORT) ? 10 : (kind == LONG) ? 17 : 16;
    for (int w = 0; w < length; w++) begin
      word_queue.push_back((index << 8) | (w << 1) | int'(w == 0 && kind != NO_STROBE));
    end
  endtask

  // ADC: a word on each rising edge, refilled with normal frames
  always @(posedge adc_clk) begin
    int entry;
    #(0.5);
    if (word_queue.size() < 20) begin
      add_frame(NORMAL);
    end
    entry = word_queue.pop_front();
    driving_index = entry >> 8;
    driving_word = (entry >> 1) & 8'h7F;
    adc_frame = entry[0];
    adc_data = frame_words[driving_index][driving_word];
    if (driving_word == 0) begin
      strobe_time[driving_index] = $realtime;
    end
    last_word_time[driving_index] = $realtime;
  end

  // Receiver: collect each frame's samples and match complete frames
  always @(posedge clk) begin
    int index;
    cycle++;
    if (frame_error) begin
      error_count++;
    end
    if (overflow) begin
      overflow_count++;
    end
    if (frame_dropped) begin
      dropped_count++;
    end
    if (sample_valid) begin
      sample_count++;
      if (cycle - last_sample_cycle < 2) begin
        fail("samples closer than two core cycles");
      end
      last_sample_cycle = cycle;
      if (sample_channel == 3'd0) begin
        if (next_channel != 0 || broken) begin
          partial_count++;
        end
        broken = 1'b0;
        next_channel = 0;
      end
      if (!broken && int'(sample_channel) == next_channel) begin
        received[2 * next_channel] = sample_i;
        received[2 * next_channel + 1] = sample_q;
        next_channel++;
        if (next_channel == 8) begin
          next_channel = 0;
          index = int'(received[0]);
          for (int w = 0; w < 16; w++) begin
            if (received[w] !== frame_words[index][w]) begin
              fail($sformatf("frame %0d word %0d corrupted", index, w));
              break;
            end
          end
          if (index <= last_delivered) begin
            fail($sformatf("frame %0d delivered after frame %0d", index, last_delivered));
          end
          last_delivered = index;
          delivered[index] = 1'b1;
        end
      end else if (!broken) begin
        partial_count++;
        broken = 1'b1;
      end
    end
  end

  // A sample only follows a cycle with the sink ready
  logic sink_ready_q = 1'b1;

  always @(posedge clk) begin
    if (sample_valid && !sink_ready_q) begin
      fail("sample while the sink was not ready");
    end
    sink_ready_q <= sink_ready;
  end

  // Watchdog
  initial begin
    #(5ms);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_frame(input int index);
    wait (driving_index >= index);
  endtask

  // Counters at the start of a window
  int window_errors;
  int window_overflows;
  int window_dropped;
  int window_partials;
  int window_first;

  task automatic open_window();
    window_first = next_index;
    wait_frame(window_first);
    window_errors = error_count;
    window_overflows = overflow_count;
    window_dropped = dropped_count;
    window_partials = partial_count;
  endtask

  // A window without loss: every normal or long frame arrives, and each
  // stretch of malformed frames gives one frame error
  task automatic close_lossless_window(input string name);
    int last;
    int expected_errors;
    int expected_partials;
    int missing;
    last = next_index - 1;
    wait_frame(last + 2);
    #(200.0);
    expected_errors = 0;
    expected_partials = 0;
    missing = 0;
    for (int index = window_first; index <= last; index++) begin
      // A frame without a strobe after a long frame falls in the discarded stretch
      if (frame_kind[index] != NORMAL && !(frame_kind[index] == NO_STROBE && frame_kind[index-1] == LONG)) begin
        expected_errors++;
      end
      if (frame_kind[index] == SHORT) begin
        expected_partials++;
      end
      if ((frame_kind[index] == NORMAL || frame_kind[index] == LONG) && !delivered[index]) begin
        missing++;
      end
      if ((frame_kind[index] == SHORT || frame_kind[index] == NO_STROBE) && delivered[index]) begin
        fail($sformatf("%s: malformed frame %0d delivered", name, index));
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d frames missing", name, missing));
    end
    if (error_count - window_errors != expected_errors) begin
      fail($sformatf("%s: %0d frame errors, expected %0d", name, error_count - window_errors, expected_errors));
    end
    if (partial_count - window_partials != expected_partials) begin
      fail($sformatf("%s: %0d partial frames, expected %0d", name, partial_count - window_partials, expected_partials));
    end
    if (overflow_count != window_overflows || dropped_count != window_dropped) begin
      fail($sformatf("%s: overflow or drop in a lossless window", name));
    end
    $display("%s: frames %0d to %0d, %0d frame errors", name, window_first, last, error_count - window_errors);
  endtask

  task automatic set_clocks(input real core_period, input real adc_period);
    core_half = core_period / 2.0;
    adc_half = adc_period / 2.0;
  endtask

  task automatic lossless_run(input string name, input real core_period, input real adc_period, input int frames);
    set_clocks(core_period, adc_period);
    wait_frame(next_index + 2);
    open_window();
    wait_frame(window_first + frames);
    close_lossless_window(name);
  endtask

  // Input above capacity: overflow, intact frames, then recovery
  task automatic overflow_run(input string name, input real core_period, input real adc_period);
    int overflows;
    int first;
    overflows = overflow_count;
    set_clocks(core_period, adc_period);
    first = next_index;
    wait_frame(first + 30);
    if (overflow_count == overflows) begin
      fail($sformatf("%s: no overflow", name));
    end
    $display("%s: %0d overflows, %0d frames delivered of 30", name, overflow_count - overflows, count_delivered(first, first + 29));
    lossless_run({name, " recovery"}, 8.51, 31.25, 10);
  endtask

  function automatic int count_delivered(input int first, input int last);
    int count;
    count = 0;
    for (int index = first; index <= last; index++) begin
      count += int'(delivered[index]);
    end
    return count;
  endfunction

  // One register write as the SPI target presents it, in one core cycle
  task automatic register_write(input logic [6:0] address, input logic [15:0] value);
    @(negedge clk);
    reg_addr = address;
    reg_wdata = value;
    reg_write = 1'b1;
    @(negedge clk);
    reg_write = 1'b0;
    reg_addr = FRAMES_DROPPED;
  endtask

  task automatic read_frames_dropped(output int value);
    @(negedge clk);
    value = int'(reg_rdata);
  endtask

  // The sweep covers a frame from one ADC cycle before its strobe is launched
  // to the read of its last word: 17 ADC cycles and a few core cycles
  localparam int SWEEP_CYCLES = 70;
  string       reset_names [4] = '{"rst_n", "ADC interface reset", "core datapath reset", "both soft resets"};
  int          sweep_cases = 0;
  int          sweep_misses = 0;
  int          sweep_delivered = 0;
  int          sweep_dropped = 0;

  // A reset placed step core cycles (half cycles for rst_n) after the first
  // core edge that follows the ADC cycle before frame F's strobe. Frame F
  // and its neighbours are each delivered whole or not at all; with the core
  // datapath reset alone the FIFO keeps every word, so each frame that is
  // not delivered is counted once in FRAMES_DROPPED, and the other resets
  // count none. Frames that had left the FIFO before the reset, and frames
  // whose strobe is launched in the first usable ADC cycle after it, are
  // delivered: for rst_n and the ADC interface reset the strobe is launched on
  // the second rising edge of adc_clk after the release, or, with early set,
  // a whole frame launched from the first edge is lost and the next is taken.
  task automatic reset_in_frame(input int kind, input int step, input bit early);
    int target;
    int first_after;
    int lost_frame;
    int dropped_before;
    int dropped_after;
    int pulses_before;
    int errors_before;
    int frame_errors_before;
    int partials_before;
    int undelivered;
    realtime adc_period;
    realtime core_period;
    realtime assert_time;
    realtime release_time;
    string name;

    errors_before = errors;
    adc_period = 2.0 * adc_half;
    core_period = 2.0 * core_half;
    name = $sformatf("%s, step %0d", reset_names[kind], step);
    target = driving_index + 2;
    wait (driving_index == target - 1 && driving_word == 13);
    read_frames_dropped(dropped_before);
    pulses_before = dropped_count;
    frame_errors_before = error_count;
    partials_before = partial_count;
    wait (driving_index == target - 1 && driving_word == 15);
    @(posedge clk);

    // reset
    if (kind == CHIP_RESET) begin
      #(real'(step) * core_half + 1.3);
      assert_time = $realtime;
      rst_n = 1'b0;
      #(140.0);
      rst_n = 1'b1;
    end else begin
      repeat (step) @(posedge clk);
      register_write(CONTROL, kind == ADC_RESET ? 16'h0002 : kind == CORE_RESET ? 16'h0001 : 16'h0003);
      assert_time = $realtime - core_half;
      wait (!core_soft_reset_req && !adc_soft_reset_req);
    end
    release_time = $realtime;

    // first frame after the reset
    lost_frame = -1;
    if (kind == CORE_RESET) begin
      first_after = -1;
    end else if (early) begin
      #(0.6);
      word_queue.delete();
      add_frame(NORMAL);
      lost_frame = next_index - 1;
      first_after = lost_frame + 1;
    end else begin
      @(posedge adc_clk);
      #(1.0);
      word_queue.delete();
      add_frame(NORMAL);
      first_after = next_index - 1;
    end
    wait (driving_index >= target + 4 && driving_index >= first_after + 2);
    #(200.0);
    if (kind == CORE_RESET) begin
      for (int index = target - 2; index < next_index; index++) begin
        if (strobe_time[index] > release_time) begin
          first_after = index;
          break;
        end
      end
    end

    // every frame whole or not at all, and counted when the core alone was reset
    undelivered = 0;
    for (int index = target - 2; index <= first_after + 1; index++) begin
      if (index >= first_after || (last_word_time[index] > 0.0 && last_word_time[index] + 2.0 * adc_period < assert_time)) begin
        if (!delivered[index]) begin
          fail($sformatf("%s: frame %0d not delivered", name, index));
        end
      end else if (index != lost_frame && !delivered[index]) begin
        undelivered++;
      end
    end
    if (lost_frame >= 0 && delivered[lost_frame]) begin
      fail($sformatf("%s: a frame launched on the first adc_clk edge after the release was taken", name));
    end
    read_frames_dropped(dropped_after);
    if (kind == CORE_RESET) begin
      if (dropped_count - pulses_before != undelivered || dropped_after - dropped_before != undelivered) begin
        fail($sformatf("%s: %0d frames not delivered, %0d dropped, FRAMES_DROPPED %0d to %0d",
                       name, undelivered, dropped_count - pulses_before, dropped_before, dropped_after));
      end
    end else if (dropped_count != pulses_before || dropped_after != (kind == CHIP_RESET ? 0 : dropped_before)) begin
      fail($sformatf("%s: frames counted as dropped, FRAMES_DROPPED %0d to %0d", name, dropped_before, dropped_after));
    end
    if (error_count != frame_errors_before || partial_count > partials_before + 1) begin
      fail($sformatf("%s: %0d frame errors, %0d partial frames", name, error_count - frame_errors_before,
                     partial_count - partials_before));
    end
    sweep_delivered += int'(delivered[target]);
    sweep_dropped += (kind == CORE_RESET && !delivered[target]) ? 1 : 0;
    sweep_cases++;
    if (errors != errors_before) begin
      sweep_misses++;
      $display("- miss: %s", name);
    end
  endtask

  initial begin
    int first;
    int last;
    int lost;

    // Reset, with the ADC already running
    #(20.0);
    rst_n = 1'b0;
    #(140.0);
    rst_n = 1'b1;

    // Clock ratios without loss
    lossless_run("nominal 31.06 ns", 8.51, 31.06, 40);
    lossless_run("ADC 31.25 ns", 8.51, 31.25, 20);
    lossless_run("ADC 100 ns", 8.51, 100.0, 10);
    lossless_run("ADC 9.3 ns, near the core clock", 8.51, 9.3, 40);
    lossless_run("core 25 ns, ADC 31.25 ns", 25.0, 31.25, 20);
    set_clocks(8.51, 31.25);

    // Frame errors: short, long and without a strobe
    wait_frame(next_index + 1);
    open_window();
    add_frame(SHORT);
    add_frame(NORMAL);
    add_frame(LONG);
    add_frame(NORMAL);
    add_frame(NO_STROBE);
    add_frame(NORMAL);
    add_frame(SHORT);
    add_frame(LONG);
    add_frame(NO_STROBE);
    add_frame(NORMAL);
    add_frame(NORMAL);
    close_lossless_window("frame errors");

    // Sink not ready: frames are dropped whole and counted
    wait_frame(next_index + 1);
    open_window();
    first = window_first;
    wait_frame(first + 3);
    #(123.0);
    @(negedge clk);
    sink_enable = 1'b0;
    wait_frame(first + 9);
    #(77.0);
    @(negedge clk);
    sink_enable = 1'b1;
    wait_frame(first + 14);
    last = first + 12;
    #(200.0);
    lost = (last - first + 1) - count_delivered(first, last);
    if (lost < 5 || dropped_count - window_dropped != lost) begin
      fail($sformatf("sink not ready: %0d frames lost, %0d dropped", lost, dropped_count - window_dropped));
    end
    if (partial_count > window_partials + 1 || error_count != window_errors) begin
      fail("sink not ready: frame errors, or more than the frame in progress cut");
    end
    $display("sink not ready: %0d frames dropped", lost);

    // A sink-not-ready pulse inside one frame drops that frame whole
    wait_frame(next_index + 1);
    open_window();
    first = window_first;
    wait (driving_index == first + 1 && driving_word == 8);
    @(negedge clk);
    sink_enable = 1'b0;
    repeat (3) @(negedge clk);
    sink_enable = 1'b1;
    wait_frame(first + 4);
    #(200.0);
    if (delivered[first + 1] || !delivered[first] || !delivered[first + 2] || !delivered[first + 3]) begin
      fail("sink-not-ready pulse: wrong frames delivered");
    end
    if (dropped_count - window_dropped != 1 || partial_count - window_partials != 1) begin
      fail("sink-not-ready pulse: frame not dropped whole");
    end

    // Input above capacity
    overflow_run("ADC 6 ns, faster than the core", 8.51, 6.0);
    overflow_run("core 40 ns, ADC 31.25 ns", 40.0, 31.25);

    // ADC interface reset of 16 core cycles in mid-traffic
    for (int offset = 0; offset < 8; offset++) begin
      wait_frame(next_index + 1);
      open_window();
      #(31.25 * (2 * offset + 0.3));
      register_write(CONTROL, 16'h0002);
      wait_frame(window_first + 3);
      if (error_count != window_errors || partial_count > window_partials + 1) begin
        fail("ADC reset: frame errors or more than one partial frame");
      end
      lossless_run("after ADC reset", 8.51, 31.25, 4);
    end

    // Chip reset
    set_clocks(8.51, 31.06);
    rst_n = 1'b0;
    #(140.0);
    rst_n = 1'b1;
    lossless_run("after chip reset", 8.51, 31.06, 10);

    // Each reset at its minimum length in every core cycle of one frame's
    // transfer, from an ADC cycle before its strobe is launched to the read of
    // its last word; rst_n in every half core cycle
    set_clocks(8.51, 31.25);
    for (int kind = 0; kind < 4; kind++) begin
      sweep_cases = 0;
      sweep_misses = 0;
      sweep_delivered = 0;
      sweep_dropped = 0;
      for (int step = 0; step < (kind == CHIP_RESET ? 2 * SWEEP_CYCLES : SWEEP_CYCLES); step++) begin
        reset_in_frame(kind, step, step[0]);
      end
      $display("reset sweep, %s: %0d cases, frame under test delivered in %0d and dropped and counted in %0d, %0d misses",
               reset_names[kind], sweep_cases, sweep_delivered, sweep_dropped, sweep_misses);
    end

    $display("%0d samples", sample_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
