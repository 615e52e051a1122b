// Unit bench: clocks and resets, and the output interface as the board sees it
`timescale 1ns / 1ps

module out_if_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real ADC_PERIOD = 31.25;
  localparam real SPI_PERIOD = 50.0;

  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        core_soft_reset_req = 1'b0;
  logic        adc_soft_reset_req = 1'b0;

  logic        clk;
  logic        adc_clk_out;
  logic        spi_clk;
  logic        out_clk_int;
  logic        out_clk_fwd;
  logic        sys_rst_n;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        adc_rd_rst_n;
  logic        out_rst_n;

  logic        decision_valid = 1'b0;
  logic [7:0]  soft_i = 8'd0;
  logic [7:0]  soft_q = 8'd0;
  logic [7:0]  out_data;
  logic        out_valid;
  logic        out_sop;

  int          errors = 0;
  logic [15:0] sent [$];
  logic [15:0] received [$];
  bit          capture_enable = 1'b1;
  bit          phase_checks = 1'b1;
  bit          first_byte_seen = 1'b0;
  logic [7:0]  first_byte;
  realtime     last_fwd_rise = 0.0;
  realtime     last_int_rise = 0.0;
  realtime     last_core_rise = 0.0;

  // Board samples at each rising edge of out_clk, kept while recording
  typedef struct {
    realtime    time_ns;
    logic       valid;
    logic       sop;
    logic [7:0] data;
  } board_sample_t;

  board_sample_t board_samples [$];
  bit          recording = 1'b0;
  int          sweep_cases = 0;
  int          sweep_misses = 0;
  int          sweep_whole = 0;
  int          sweep_cut = 0;
  int          sweep_none = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  always #(SPI_PERIOD / 2.0) spi_sclk = ~spi_sclk;

  clk_rst u_clk_rst (
    .clk_core            (clk_core),
    .adc_clk             (adc_clk),
    .spi_sclk            (spi_sclk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .clk                 (clk),
    .adc_clk_out         (adc_clk_out),
    .spi_clk             (spi_clk),
    .out_clk_int         (out_clk_int),
    .out_clk_fwd         (out_clk_fwd),
    .sys_rst_n           (sys_rst_n),
    .core_rst_n          (core_rst_n),
    .adc_rst_n           (adc_rst_n),
    .adc_rd_rst_n        (adc_rd_rst_n),
    .out_rst_n           (out_rst_n)
  );

  out_if u_out_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .decision_valid (decision_valid),
    .soft_i         (soft_i),
    .soft_q         (soft_q),
    .out_clk_int    (out_clk_int),
    .out_rst_n      (out_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_sop        (out_sop)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic bit near(input realtime value, input realtime target);
    return (value > target - 0.01) && (value < target + 0.01);
  endfunction

  // Watchdog
  initial begin
    #(1ms);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Clock edges
  always @(posedge clk_core) begin
    last_core_rise = $realtime;
  end

  always @(posedge out_clk_int) begin
    last_int_rise = $realtime;
  end

  // Divider phase: out_clk high for two core cycles, out_clk_int one core cycle later
  always @(posedge out_clk_fwd) begin
    if (phase_checks && sys_rst_n) begin
      if (last_fwd_rise > 0.0 && !near($realtime - last_fwd_rise, 4.0 * CORE_PERIOD)) begin
        fail($sformatf("out_clk period %0.2f ns", $realtime - last_fwd_rise));
      end
      if ($realtime != last_core_rise) begin
        fail("out_clk does not rise on a core edge");
      end
    end
    last_fwd_rise = $realtime;
  end

  always @(negedge out_clk_fwd) begin
    if (phase_checks && sys_rst_n && !near($realtime - last_fwd_rise, 2.0 * CORE_PERIOD)) begin
      fail("out_clk not high for two core cycles");
    end
  end

  always @(posedge out_clk_int) begin
    if (phase_checks && !near($realtime - last_fwd_rise, CORE_PERIOD)) begin
      fail($sformatf("out_clk_int %0.2f ns after out_clk", $realtime - last_fwd_rise));
    end
  end

  // Launch phase: the outputs change only on out_clk_int, one core cycle after out_clk
  always @(out_data or out_valid or out_sop) begin
    if (out_rst_n && phase_checks && $realtime > 0.0) begin
      if ($realtime != last_int_rise || !near($realtime - last_fwd_rise, CORE_PERIOD)) begin
        fail("output changed away from the out_clk_int edge");
      end
    end
  end

  // Board: capture on the rising edge of out_clk
  always @(posedge out_clk_fwd) begin
    if (capture_enable && phase_checks) begin
      if (out_valid && out_sop) begin
        if (first_byte_seen) begin
          fail("start of packet without the second byte of the last one");
        end
        first_byte = out_data;
        first_byte_seen = 1'b1;
      end else if (out_valid) begin
        if (!first_byte_seen) begin
          fail("second byte without a start of packet");
        end
        received.push_back({first_byte, out_data});
        first_byte_seen = 1'b0;
      end else if (first_byte_seen) begin
        fail("packet cut after its first byte");
        first_byte_seen = 1'b0;
      end
      if (!out_valid && (out_sop || out_data != 8'd0)) begin
        fail("sop or data without out_valid");
      end
    end
  end

  // No output while the core datapath is in reset
  always @(posedge clk_core) begin
    if (!core_rst_n && out_valid) begin
      fail("out_valid high during the core datapath reset");
    end
  end

  // Board recorder
  always @(posedge out_clk_fwd) begin
    board_sample_t sample;
    if (recording) begin
      sample.time_ns = $realtime;
      sample.valid = out_valid;
      sample.sop = out_sop;
      sample.data = out_data;
      board_samples.push_back(sample);
    end
  end

  task automatic push_decision();
    @(negedge clk);
    decision_valid = 1'b1;
    soft_i = 8'($urandom);
    soft_q = 8'($urandom);
    sent.push_back({soft_i, soft_q});
    @(negedge clk);
    decision_valid = 1'b0;
  endtask

  task automatic check_packets(input string name, input bit allow_loss);
    int position;
    int matched;
    repeat (80) @(negedge clk);
    position = 0;
    matched = 0;
    foreach (received[k]) begin
      while (position < sent.size() && sent[position] != received[k]) begin
        position++;
      end
      if (position == sent.size()) begin
        fail($sformatf("%s: packet %04h out of order or unknown", name, received[k]));
        break;
      end
      position++;
      matched++;
    end
    if (!allow_loss && matched != sent.size()) begin
      fail($sformatf("%s: %0d of %0d packets", name, matched, sent.size()));
    end
    $display("%s: %0d of %0d packets", name, matched, sent.size());
    sent.delete();
    received.delete();
  endtask

  // Reset release: asserted at once, released on the second edge of its clock
  task automatic check_release(input string name, ref logic reset_out, ref logic domain_clk);
    if (reset_out !== 1'b0) begin
      fail($sformatf("%s not asserted", name));
    end
    @(posedge domain_clk);
    #(0.1);
    if (reset_out !== 1'b0) begin
      fail($sformatf("%s released on the first edge", name));
    end
    @(posedge domain_clk);
    #(0.1);
    if (reset_out !== 1'b1) begin
      fail($sformatf("%s not released on the second edge", name));
    end
  endtask

  // One reset placed step core cycles after the core edge that writes a
  // decision D into the FIFO, phase core cycles after a rising edge of
  // out_clk_int. The board sees D whole, or its first byte alone when the
  // reset falls between the bytes, or nothing, and no byte of it after the
  // reset. After the release, a decision offered in the cycle before the core
  // domain leaves reset (core edge 2) is lost, and one offered in the cycle
  // after (core edge 3) is written. The output registers leave reset on the
  // second rising edge of out_clk_int after the release and launch that
  // decision's first byte on the third, so the board sees out_valid low at
  // the out_clk edge after the second and the first byte at the one after the
  // third. After rst_n, out_clk first rises on core edge 3 and out_clk_int on
  // core edge 4.
  task automatic reset_in_packet(input bit chip, input int phase, input int step);
    logic [15:0] first;
    logic [15:0] lost;
    logic [15:0] taken;
    realtime assert_time;
    realtime release_time;
    realtime int_rise [3];
    realtime fwd_first_rise;
    realtime core_edges [4];
    int errors_before;
    int before_reset;
    int after_release;
    string name;

    errors_before = errors;
    name = chip ? "rst_n" : "core datapath reset";
    name = $sformatf("%s, decision %0d core cycles after out_clk_int, reset %0d cycles after it", name, phase, step);
    first = 16'($urandom);
    lost = 16'($urandom);
    taken = 16'($urandom);
    capture_enable = 1'b0;
    board_samples.delete();
    recording = 1'b1;

    // D, written on the core edge phase cycles after out_clk_int rises
    @(posedge out_clk_int);
    repeat (phase) @(posedge clk);
    decision_valid = 1'b1;
    soft_i = first[15:8];
    soft_q = first[7:0];
    @(posedge clk);
    #(0.1);
    decision_valid = 1'b0;

    // the reset
    repeat (step) @(posedge clk);
    if (chip) begin
      #(2.0);
      assert_time = $realtime;
      rst_n = 1'b0;
      last_fwd_rise = 0.0;
      #(140.0);
      rst_n = 1'b1;
    end else begin
      #(0.1);
      assert_time = $realtime;
      core_soft_reset_req = 1'b1;
      repeat (16) @(posedge clk);
      #(0.1);
      core_soft_reset_req = 1'b0;
    end
    release_time = $realtime;

    // decisions offered in the cycles before and after core edge 2
    fork
      begin
        for (int edge_number = 0; edge_number < 4; edge_number++) begin
          @(posedge clk);
          core_edges[edge_number] = $realtime;
          #(0.1);
          if (edge_number == 0) begin
            decision_valid = 1'b1;
            soft_i = lost[15:8];
            soft_q = lost[7:0];
          end else if (edge_number == 1) begin
            soft_i = taken[15:8];
            soft_q = taken[7:0];
          end else if (edge_number == 2) begin
            decision_valid = 1'b0;
          end
        end
      end
      begin
        for (int edge_number = 0; edge_number < 3; edge_number++) begin
          @(posedge out_clk_int);
          int_rise[edge_number] = $realtime;
          #(0.1);
          if (edge_number == 0 && out_rst_n) begin
            fail($sformatf("%s: output registers out of reset on the first out_clk_int edge", name));
          end
          if (edge_number == 1 && !out_rst_n) begin
            fail($sformatf("%s: output registers still in reset after the second out_clk_int edge", name));
          end
        end
      end
      begin
        @(posedge out_clk_fwd);
        fwd_first_rise = $realtime;
      end
    join
    repeat (40) @(posedge clk);
    recording = 1'b0;

    // out_clk and out_clk_int after rst_n
    if (chip && (!near(fwd_first_rise - core_edges[2], 0.0) || !near(int_rise[0] - core_edges[3], 0.0))) begin
      fail($sformatf("%s: out_clk first rises %0.2f ns and out_clk_int %0.2f ns after the release", name,
                     fwd_first_rise - release_time, int_rise[0] - release_time));
    end

    // D before the reset: whole, first byte only, or nothing
    before_reset = 0;
    after_release = 0;
    foreach (board_samples[k]) begin
      if (board_samples[k].time_ns < assert_time) begin
        if (board_samples[k].valid) begin
          if (before_reset == 0 && !(board_samples[k].sop && board_samples[k].data == first[15:8])) begin
            fail($sformatf("%s: first byte of D wrong", name));
          end
          if (before_reset == 1 && (board_samples[k].sop || board_samples[k].data != first[7:0])) begin
            fail($sformatf("%s: second byte of D wrong", name));
          end
          before_reset++;
        end
      end else if (board_samples[k].time_ns < release_time) begin
        if (board_samples[k].valid) begin
          fail($sformatf("%s: out_valid high during the reset", name));
        end
      end else if (board_samples[k].time_ns <= int_rise[1] + 3.5 * CORE_PERIOD) begin
        if (board_samples[k].valid) begin
          fail($sformatf("%s: out_valid high at the out_clk edge %0.2f ns after the release, before the output registers may launch",
                         name, board_samples[k].time_ns - release_time));
        end
      end else if (board_samples[k].valid) begin
        if (after_release == 0 && !(near(board_samples[k].time_ns, int_rise[2] + 3.0 * CORE_PERIOD)
                                    && board_samples[k].sop && board_samples[k].data == taken[15:8])) begin
          fail($sformatf("%s: first byte after the release %0.2f ns after it, sop %0b, 0x%02h; expected 0x%02h %0.2f ns after it",
                         name, board_samples[k].time_ns - release_time, board_samples[k].sop, board_samples[k].data,
                         taken[15:8], int_rise[2] + 3.0 * CORE_PERIOD - release_time));
        end
        if (after_release == 1 && (board_samples[k].sop || board_samples[k].data != taken[7:0])) begin
          fail($sformatf("%s: second byte after the release wrong", name));
        end
        if (after_release >= 2) begin
          fail($sformatf("%s: a byte after the decision of the first cycle; the one offered before it was taken", name));
        end
        after_release++;
      end
    end
    if (after_release != 2) begin
      fail($sformatf("%s: %0d bytes after the release, expected the decision of the first cycle", name, after_release));
    end
    case (before_reset)
      0: sweep_none++;
      1: sweep_cut++;
      default: sweep_whole++;
    endcase
    sweep_cases++;
    if (errors != errors_before) begin
      sweep_misses++;
      $display("- miss: %s", name);
    end
    capture_enable = 1'b1;
  endtask

  initial begin
    int gap;

    // Chip reset of the minimum length
    #(3.0);
    rst_n = 1'b0;
    #(1.0);
    if (sys_rst_n || core_rst_n || adc_rst_n || adc_rd_rst_n || out_rst_n || out_valid) begin
      fail("reset not asserted at once");
    end
    #(139.0);
    rst_n = 1'b1;
    fork
      check_release("sys_rst_n", sys_rst_n, clk_core);
      check_release("core_rst_n", core_rst_n, clk_core);
      check_release("adc_rd_rst_n", adc_rd_rst_n, clk_core);
      check_release("adc_rst_n", adc_rst_n, adc_clk);
      check_release("out_rst_n", out_rst_n, out_clk_int);
    join
    repeat (4) @(negedge clk);

    // Single decisions at random gaps
    for (int n = 0; n < 40; n++) begin
      push_decision();
      gap = $urandom_range(0, 40);
      repeat (gap) @(negedge clk);
    end
    check_packets("spaced decisions", 1'b0);

    // Bursts of four back to back
    for (int n = 0; n < 6; n++) begin
      repeat (4) push_decision();
      repeat (50) @(negedge clk);
    end
    check_packets("bursts of four", 1'b0);

    // Bursts of twelve: the FIFO fills, and what leaves is in order
    for (int n = 0; n < 3; n++) begin
      repeat (12) push_decision();
      repeat (120) @(negedge clk);
    end
    check_packets("bursts of twelve", 1'b1);

    // Core datapath soft reset in mid-traffic: the packet in progress is cut
    capture_enable = 1'b0;
    repeat (3) push_decision();
    repeat (9) @(negedge clk);
    core_soft_reset_req = 1'b1;
    #(1.0);
    if (core_rst_n || out_rst_n || out_valid || !sys_rst_n || !adc_rst_n || !adc_rd_rst_n) begin
      fail("core soft reset reached the wrong domains");
    end
    repeat (16) @(negedge clk);
    core_soft_reset_req = 1'b0;
    check_release("core_rst_n after soft reset", core_rst_n, clk_core);
    wait (out_rst_n);
    sent.delete();
    received.delete();
    first_byte_seen = 1'b0;
    @(posedge out_clk_fwd);
    capture_enable = 1'b1;
    repeat (4) push_decision();
    check_packets("after core soft reset", 1'b0);

    // ADC soft reset: only the ADC domains
    @(negedge clk);
    adc_soft_reset_req = 1'b1;
    #(1.0);
    if (adc_rst_n || adc_rd_rst_n || !core_rst_n || !out_rst_n || !sys_rst_n) begin
      fail("ADC soft reset reached the wrong domains");
    end
    repeat (16) @(negedge clk);
    adc_soft_reset_req = 1'b0;
    fork
      check_release("adc_rd_rst_n after soft reset", adc_rd_rst_n, clk_core);
      check_release("adc_rst_n after soft reset", adc_rst_n, adc_clk);
    join

    // Test mode: every clock is clk_core and the soft resets are masked
    @(negedge clk);
    phase_checks = 1'b0;
    test_mode = 1'b1;
    core_soft_reset_req = 1'b1;
    adc_soft_reset_req = 1'b1;
    for (int n = 0; n < 20; n++) begin
      #(0.7);
      if (adc_clk_out !== clk_core || spi_clk !== clk_core || out_clk_int !== clk_core || out_clk_fwd !== clk_core) begin
        fail("test mode: a clock is not clk_core");
      end
      if (!core_rst_n || !adc_rst_n || !adc_rd_rst_n || !out_rst_n) begin
        fail("test mode: a soft reset is not masked");
      end
    end
    rst_n = 1'b0;
    #(1.0);
    if (sys_rst_n || core_rst_n || adc_rst_n || adc_rd_rst_n || out_rst_n) begin
      fail("test mode: a reset does not follow rst_n");
    end
    rst_n = 1'b1;
    #(1.0);
    if (!sys_rst_n || !core_rst_n || !adc_rst_n || !adc_rd_rst_n || !out_rst_n) begin
      fail("test mode: a reset does not follow rst_n");
    end
    core_soft_reset_req = 1'b0;
    adc_soft_reset_req = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    #(0.1);
    if (adc_clk_out !== adc_clk || spi_clk !== spi_sclk) begin
      fail("functional mode: pad clocks not selected");
    end

    // Chip reset once more, then traffic
    rst_n = 1'b0;
    #(140.0);
    last_fwd_rise = 0.0;
    phase_checks = 1'b1;
    rst_n = 1'b1;
    wait (out_rst_n);
    sent.delete();
    received.delete();
    first_byte_seen = 1'b0;
    repeat (4) @(negedge clk);
    repeat (4) push_decision();
    check_packets("after chip reset", 1'b0);

    // rst_n and the core datapath reset in every core cycle of a packet's
    // transfer, from the edge that writes it to the board's capture of its
    // second byte, at each phase of out_clk_int
    for (int kind = 0; kind < 2; kind++) begin
      string reset_name;
      reset_name = (kind == 0) ? "rst_n" : "core datapath reset";
      sweep_cases = 0;
      sweep_misses = 0;
      sweep_whole = 0;
      sweep_cut = 0;
      sweep_none = 0;
      for (int phase = 0; phase < 4; phase++) begin
        for (int step = 0; step < 14; step++) begin
          reset_in_packet(kind == 0, phase, step);
        end
      end
      $display("reset sweep, %s: %0d cases, the packet before the reset whole in %0d, cut after its first byte in %0d, not sent in %0d; %0d misses",
               reset_name, sweep_cases, sweep_whole, sweep_cut, sweep_none, sweep_misses);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
