// Top-level testbench: drives the chip's ports and checks them against the model's cases
module duckweed_tb;

  // case files
  localparam int ADC_WORDS_MAX = 1 << 18;
  localparam int PACKETS_MAX = 1 << 12;
  localparam int FRAME_WORDS = 16;
  localparam int BLOCK_WORDS = 256 * FRAME_WORDS;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_THRESHOLD = 7'h04;
  localparam logic [6:0] REG_SOFT_SHIFT = 7'h05;
  localparam logic [6:0] REG_DOPPLER_SHIFT = 7'h06;
  localparam logic [6:0] REG_SEARCH_MAX = 7'h07;
  localparam logic [6:0] REG_FRAMES_DROPPED = 7'h08;
  localparam logic [6:0] REG_DOPPLER = 7'h09;
  localparam logic [6:0] REG_SYMBOLS = 7'h0A;

  localparam logic [15:0] ID_VALUE = 16'hD3ED;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0100;
  localparam logic [15:0] SOFT_SHIFT_RESET = 16'd20;
  localparam logic [15:0] DOPPLER_SHIFT_RESET = 16'd8;

  localparam logic [15:0] STATUS_OVERFLOW = 16'h0001;
  localparam logic [15:0] STATUS_OVERRUN = 16'h0002;
  localparam logic [15:0] STATUS_FRAME_ERROR = 16'h0004;

  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0001;
  localparam logic [15:0] CONTROL_ADC_RESET = 16'h0002;

  // port timing
  localparam real ADC_PERIOD_NS = 31.25;
  localparam real ADC_WORKLOAD_PERIOD_NS = 31.06;
  localparam real ADC_DATA_DELAY_NS = 12.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_MOSI_DELAY_NS = 10.0;
  localparam real SPI_CS_HIGH_NS = 50.0;
  localparam real SPI_RECOVERY_NS = 60.0;
  localparam real SPI_EARLY_FRAME_NS = 20.0;
  localparam real RESET_LENGTH_NS = 140.0;

  // The chip starts from an unknown state with rst_n high for a while, so that
  // every reset net, synchronised ones included, sees rst_n fall. A two-state
  // simulator starts with rst_n low but sees no edge, and would leave the
  // registers behind stopped clocks at their initial values.
  localparam real POWER_UP_NS = 200.0;

  localparam real OUT_CHANGE_MIN_NS = 8.0;

  // in test mode the ADC words change this long after clk_core rises, before
  // the falling edge that captures them
  localparam real TEST_MODE_LAUNCH_NS = 1.0;

  // A write takes effect "a few core cycles" after the 24th SCLK rising edge; we allow five.
  localparam int SPI_WRITE_CYCLES = 5;
  localparam int SOFT_RESET_CYCLES = 16;

  // A core reset is requested this long before the last word of an ADC frame is launched, so that
  // the frame reaches the core (about two ADC cycles later) in the middle of the 16-cycle reset.
  localparam real CORE_RESET_LEAD_NS = 35.0;

  // Above capacity: 16 ns per word gives a block every 7,700 core cycles, less than eight searches
  // can take (8 x 1,024 cycles by the access rule) while the FIFO still keeps up; 5 ns overflows it.
  localparam real ADC_OVERRUN_PERIOD_NS = 16.0;
  localparam real ADC_OVERFLOW_PERIOD_NS = 5.0;
  localparam int OVERRUN_BLOCKS = 3;
  localparam int OVERFLOW_WORDS = 8 * FRAME_WORDS;

  // bursts of two frames that overflow the FIFO in their second frame, the
  // first at 4 ns per word and each next one 0.5 ns faster
  localparam real ADC_CUT_BURST_PERIOD_NS = 4.0;
  localparam int CUT_BURSTS = 4;

  // loss of signal: four blocks without a pick, and two to fill the block
  // that the case leaves open and to return to acquisition
  localparam int LOST_BLOCKS = 4;
  localparam int SILENT_BLOCKS = 6;

  // throughput targets
  localparam real CYCLES_PER_SAMPLE_MAX = 7.3;
  localparam int SEARCH_CYCLES_MAX = 1880;
  localparam int SEARCH_CYCLES_TARGET = 1780;

  // cases used by the runs that are not named after one
  localparam string TRAFFIC_CASE = "workload";

  // chip ports
  logic clk_core = '0;
  logic rst_n = 1'b1;
  logic test_mode = '0;
  logic scan_en = '0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic adc_clk = '0;
  logic [11:0] adc_data = '0;
  logic adc_frame = '0;
  logic spi_sclk = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = '0;
  wire spi_miso;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire out_sop;
  wire irq;
  wire lock;

  duckweed_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sop   (out_sop),
    .irq       (irq),
    .lock      (lock)
  );

  // Weak bench driver on MISO: a released pin follows it, a driven pin does not
  logic miso_probe = 1'b1;
  assign (weak0, weak1) spi_miso = miso_probe;

  // run settings
  string test_name;
  string cases_dir;
  string traffic_case;
  int seed = 0;
  real period_ns = 8.51;
  real adc_period_ns = 31.25;
  real adc_launch_delay_ns = 12.0;
  bit clocks_on = 1'b0;
  int errors = 0;
  realtime deadline = 0.0;

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog on simulated time; each run sets its own deadline
  initial begin : watchdog
    forever begin
      #(10000.0);
      if (deadline > 0.0 && $realtime > deadline) begin
        $display("ERROR: watchdog expired at %0.0f ns in run %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
        #(1.0);
      end
    end
  end

  task automatic extend_deadline(input real length_ns);
    deadline = $realtime + length_ns;
  endtask

  // random numbers from our own generator, so that a seed gives one run

  logic [31:0] random_state = '0;

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return int'(value % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // clocks

  realtime core_rise_time = 0.0;

  initial begin : core_clock
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : adc_clock
    adc_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(adc_period_ns / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // case files

  logic [12:0] adc_words [ADC_WORDS_MAX];
  logic [15:0] expected_packets [PACKETS_MAX];
  logic [31:0] case_counts [2];
  string case_name;
  int case_words = 0;
  int case_packets = 0;

  // The model computes each case with the register values of its
  // registers.hex, so every case run writes them first.
  logic [15:0] case_registers [3];
  logic [15:0] case_threshold = '0;
  logic [15:0] case_soft_shift = '0;
  logic [15:0] case_doppler_shift = '0;

  task automatic load_case(input string name);
    string path;
    int bad_frames;
    path = {cases_dir, "/", name};
    case_counts[0] = 32'd0;
    case_counts[1] = 32'd0;
    $readmemh({path, "/counts.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_packets = int'(case_counts[1]);
    if (case_words <= 0 || case_words > ADC_WORDS_MAX || case_packets < 0 || case_packets > PACKETS_MAX) begin
      $display("ERROR: case %s: counts %0d words, %0d packets are missing or out of range", path, case_words, case_packets);
      $display("BENCH FAIL");
      $finish;
      #(1.0);
    end
    $readmemh({path, "/adc.hex"}, adc_words, 0, case_words - 1);
    if (case_packets > 0) begin
      $readmemh({path, "/expected.hex"}, expected_packets, 0, case_packets - 1);
    end

    // register values: THRESHOLD, SOFT_SHIFT, DOPPLER_SHIFT
    case_registers[0] = 16'hFFFF;
    case_registers[1] = 16'hFFFF;
    case_registers[2] = 16'hFFFF;
    $readmemh({path, "/registers.hex"}, case_registers);
    case_threshold = case_registers[0];
    case_soft_shift = case_registers[1];
    case_doppler_shift = case_registers[2];
    if (case_soft_shift > 16'd63 || case_doppler_shift > 16'd31) begin
      fail($sformatf("case %s: register values %04h %04h %04h missing or out of range",
                     name, case_threshold, case_soft_shift, case_doppler_shift));
    end

    // every frame is 16 words with the strobe on the first
    bad_frames = 0;
    for (int index = 0; index < case_words; index++) begin
      if (adc_words[index][12] !== ((index % FRAME_WORDS) == 0)) begin
        bad_frames++;
      end
    end
    if (bad_frames != 0 || (case_words % FRAME_WORDS) != 0) begin
      fail($sformatf("case %s: the ADC stream is not a sequence of 16-word frames", name));
    end
    case_name = name;
    $display("case %s: %0d ADC words (%0d frames, %0.2f blocks), %0d packets, THRESHOLD 0x%04h, SOFT_SHIFT %0d, DOPPLER_SHIFT %0d",
             name, case_words, case_words / FRAME_WORDS, real'(case_words) / BLOCK_WORDS, case_packets,
             case_threshold, case_soft_shift, case_doppler_shift);
  endtask

  // block period in ns at the current ADC rate
  function automatic real block_ns();
    return BLOCK_WORDS * adc_period_ns;
  endfunction

  // ADC: one word per rising edge, data changing adc_launch_delay_ns later

  bit adc_streaming = 1'b0;
  int adc_position = 0;
  int adc_stop_position = 0;
  bit adc_start_pending = 1'b0;
  realtime adc_start_time = 0.0;
  int adc_start_position = 0;
  bit adc_abort_pending = 1'b0;
  realtime adc_abort_time = 0.0;
  realtime adc_last_edge_time = 0.0;
  logic [12:0] adc_inject [64];
  int adc_silent_words = 0;
  int adc_silent_index = 0;
  int adc_inject_count = 0;
  int adc_inject_position = 0;
  int adc_frames_sent = 0;
  realtime adc_first_strobe_time = 0.0;
  realtime adc_last_strobe_time = 0.0;

  // In test mode the ADC interface runs on clk_core, and so does the launch
  wire adc_launch_clk = test_mode ? clk_core : adc_clk;

  always @(posedge adc_launch_clk) begin : adc_launch
    logic [12:0] word;

    // scheduled start and abort
    if (adc_abort_pending && $realtime >= adc_abort_time) begin
      adc_abort_pending = 1'b0;
      adc_streaming = 1'b0;
    end
    if (adc_start_pending && $realtime >= adc_start_time) begin
      adc_start_pending = 1'b0;
      adc_streaming = 1'b1;
      adc_position = adc_start_position;
    end

    // word of this cycle
    word = 13'd0;
    if (adc_inject_position < adc_inject_count) begin
      word = adc_inject[adc_inject_position];
      adc_inject_position = adc_inject_position + 1;
    end else if (adc_streaming) begin
      if (adc_position < adc_stop_position) begin
        word = adc_words[adc_position];
        adc_position = adc_position + 1;
      end
      if (adc_position >= adc_stop_position) begin
        adc_streaming = 1'b0;
      end
    end else if (adc_silent_words > 0) begin
      word = {(adc_silent_index % FRAME_WORDS) == 0, 12'd0};
      adc_silent_index = adc_silent_index + 1;
      adc_silent_words = adc_silent_words - 1;
    end
    if (word[12]) begin
      if (adc_frames_sent == 0) begin
        adc_first_strobe_time = $realtime;
      end
      adc_frames_sent = adc_frames_sent + 1;
      adc_last_strobe_time = $realtime;
    end
    adc_last_edge_time = $realtime;

    #(test_mode ? TEST_MODE_LAUNCH_NS : adc_launch_delay_ns);
    adc_frame = word[12];
    adc_data = word[11:0];
  end

  // rate change while the ADC is idle
  task automatic set_adc_period(input real new_period_ns);
    adc_period_ns = new_period_ns;
    adc_launch_delay_ns = ADC_DATA_DELAY_NS;
    if (adc_launch_delay_ns > new_period_ns / 4.0) begin
      adc_launch_delay_ns = new_period_ns / 4.0;
    end
  endtask

  // stream words [first, last) from the first rising edge at or after a time
  task automatic adc_schedule(input int first, input int last, input realtime when);
    adc_stop_position = last;
    adc_start_position = first;
    adc_start_time = when;
    adc_start_pending = 1'b1;
  endtask

  // The third rising edge after a reset release: a two-stage synchroniser has
  // released the capture logic by the second, so this is its first usable cycle.
  function automatic realtime adc_first_edge_after(input realtime release_time);
    return release_time + 2.0 * adc_period_ns + 0.001;
  endfunction

  task automatic adc_wait_idle(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((adc_streaming || adc_start_pending || adc_inject_position < adc_inject_count || adc_silent_words > 0)
           && $realtime < limit) begin
      #(1000.0);
    end
    if (adc_streaming || adc_start_pending) begin
      fail("ADC stream did not finish");
    end
  endtask

  task automatic adc_wait_position(input int position);
    while (!(adc_streaming && adc_position >= position)) begin
      @(posedge adc_clk);
      #(0.1);
    end
  endtask

  // SPI master: mode 0, 50 ns SCLK, MSB first

  realtime spi_cs_rise_time = 0.0;
  realtime spi_ready_time = 0.0;
  realtime spi_last_rise_time = 0.0;
  bit spi_abort = 1'b0;
  bit spi_cs_on_last_fall = 1'b1;
  int spi_frames = 0;

  task automatic check_miso_released(input string where);
    logic probe_saved;
    probe_saved = miso_probe;
    miso_probe = 1'b0;
    #(0.5);
    if (spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso driven high %s", where));
    end
    miso_probe = 1'b1;
    #(0.5);
    if (spi_miso !== 1'b1) begin
      fail($sformatf("spi_miso driven low %s", where));
    end
    miso_probe = probe_saved;
  endtask

  // One frame of clocks rising edges (24 for a write, 32 for a read; fewer
  // for an incomplete frame). CS_n rises on the last falling edge when
  // spi_cs_on_last_fall is set, else half a period later.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] write_data, input int clocks,
                           output logic [15:0] read_data, output bit completed);
    logic [31:0] out_bits;
    logic [31:0] in_bits;
    logic sampled;
    int total;

    total = command[7] ? 32 : 24;
    out_bits = {command, write_data, 8'h00};
    in_bits = 32'd0;
    completed = 1'b0;

    // released MISO, then the minimum CS_n high time
    if (rst_n) begin
      check_miso_released("while CS_n is high");
    end
    wait_until(spi_cs_rise_time + SPI_CS_HIGH_NS);
    wait_until(spi_ready_time);

    spi_mosi = out_bits[31];
    spi_cs_n = 1'b0;
    spi_frames++;
    #(SPI_HALF_NS);
    for (int bit_index = 0; bit_index < clocks; bit_index++) begin
      if (spi_abort) begin
        break;
      end

      // rising edge: sample, and check that MISO is driven during the reply
      sampled = spi_miso;
      spi_sclk = 1'b1;
      spi_last_rise_time = $realtime;
      in_bits[31 - bit_index] = sampled;
      if (bit_index >= 8 && command[7] && rst_n) begin
        #(SPI_MOSI_DELAY_NS);
        miso_probe = ~sampled;
        #(0.5);
        if (spi_miso !== sampled) begin
          fail($sformatf("spi_miso not driven at bit %0d of a read", bit_index));
        end
        miso_probe = 1'b1;
        #(SPI_HALF_NS - SPI_MOSI_DELAY_NS - 0.5);
      end else begin
        #(SPI_HALF_NS);
      end
      if (spi_abort) begin
        break;
      end

      // falling edge
      spi_sclk = 1'b0;
      if (bit_index == clocks - 1) begin
        if (!spi_cs_on_last_fall) begin
          #(SPI_HALF_NS);
        end
      end else begin
        #(SPI_MOSI_DELAY_NS);
        spi_mosi = out_bits[30 - bit_index];
        #(SPI_HALF_NS - SPI_MOSI_DELAY_NS);
      end
    end
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
    completed = !spi_abort && clocks == total;
    spi_abort = 1'b0;

    // command, turnaround byte (low), data
    if (command[7] && completed && in_bits[23:16] !== 8'h00) begin
      fail($sformatf("spi_miso not low in the turnaround byte of a read of 0x%02h", command[6:0]));
    end
    read_data = in_bits[15:0];
    #(0.5);
    if (rst_n) begin
      check_miso_released("after CS_n rises");
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    bit completed;
    spi_frame({1'b0, address}, value, 24, unused, completed);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    bit completed;
    spi_frame({1'b1, address}, 16'h0000, 32, value, completed);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                 input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%02h (%s) reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     address, what, value, expected, mask));
    end
  endtask

  // output bus: packets captured on out_clk rising edges

  bit monitor_on = 1'b0;
  bit checking = 1'b0;
  bit packets_unchecked = 1'b0;
  int packets_extra = 0;
  int packets_checked = 0;
  int packet_mismatches = 0;
  bit packet_open = 1'b0;
  logic [7:0] packet_first = '0;
  realtime first_packet_time = 0.0;
  realtime last_packet_time = 0.0;

  task automatic checker_restart();
    packets_checked = 0;
    packet_open = 1'b0;
    checking = 1'b1;
  endtask

  task automatic packet_received(input logic [15:0] packet);
    if (packets_unchecked) begin
      packets_extra++;
    end else if (!checking) begin
      fail($sformatf("packet 0x%04h while no case is being checked", packet));
    end else if (packets_checked >= case_packets) begin
      fail($sformatf("extra packet 0x%04h after the %0d expected packets of case %s", packet, case_packets, case_name));
    end else begin
      if (packet !== expected_packets[packets_checked]) begin
        packet_mismatches++;
        fail($sformatf("packet %0d of case %s is 0x%04h, expected 0x%04h",
                       packets_checked, case_name, packet, expected_packets[packets_checked]));
      end
      if (packets_checked == 0) begin
        first_packet_time = $realtime;
      end
      last_packet_time = $realtime;
      packets_checked++;
    end
  endtask

  always @(posedge out_clk) begin : output_capture
    if (monitor_on) begin
      if (!rst_n) begin
        if (out_valid) begin
          fail("out_valid high during rst_n");
        end
        packet_open = 1'b0;
      end else begin
        if (out_sop && !out_valid) begin
          fail("out_sop without out_valid");
        end
        if (out_valid && out_sop) begin
          if (packet_open) begin
            fail("start of packet inside a packet");
          end
          packet_first = out_data;
          packet_open = 1'b1;
        end else if (out_valid) begin
          if (!packet_open) begin
            fail($sformatf("byte 0x%02h without a start of packet", out_data));
          end else begin
            packet_received({packet_first, out_data});
          end
          packet_open = 1'b0;
        end else if (packet_open) begin
          fail("packet of one byte");
          packet_open = 1'b0;
        end
      end
    end
  end

  task automatic wait_packets(input int count, input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (packets_checked < count && $realtime < limit) begin
      #(1000.0);
    end
    if (packets_checked < count) begin
      fail($sformatf("case %s: %0d of %0d packets received", case_name, packets_checked, count));
    end
  endtask

  // output timing: out_clk is clk_core / 4 and rises with clk_core, and the
  // outputs change one core cycle after an out_clk rising edge

  realtime out_clk_rise_time = 0.0;
  bit out_clock_unchecked = 1'b0;
  int out_clk_periods = 0;
  int out_changes = 0;
  real out_change_min_ns = 0.0;
  real out_change_max_ns = 0.0;

  always @(posedge out_clk) begin : out_clock_check
    if (monitor_on && rst_n && !out_clock_unchecked) begin
      if (out_clk_rise_time > 0.0) begin
        if ($realtime - out_clk_rise_time > 4.0 * period_ns + 0.01 || $realtime - out_clk_rise_time < 4.0 * period_ns - 0.01) begin
          fail($sformatf("out_clk period %0.3f ns, expected four core cycles", $realtime - out_clk_rise_time));
        end
        out_clk_periods++;
      end
      if ($realtime - core_rise_time > 0.01) begin
        fail("out_clk rises apart from a clk_core rising edge");
      end
      out_clk_rise_time = $realtime;
    end else begin
      out_clk_rise_time = 0.0;
    end
  end

  always @(negedge rst_n) begin
    out_clk_rise_time = 0.0;
  end

  always @(out_data or out_valid or out_sop) begin : out_change_check
    real delta;
    if (monitor_on && rst_n && out_clk_rise_time > 0.0) begin
      delta = $realtime - out_clk_rise_time;
      if (delta < OUT_CHANGE_MIN_NS || delta < period_ns - 0.5 || delta > period_ns + 0.5) begin
        fail($sformatf("output bus changes %0.3f ns after the out_clk rising edge", delta));
      end
      if (out_changes == 0 || delta < out_change_min_ns) begin
        out_change_min_ns = delta;
      end
      if (out_changes == 0 || delta > out_change_max_ns) begin
        out_change_max_ns = delta;
      end
      out_changes++;
    end
  end

  // irq and lock

  bit irq_must_be_low = 1'b0;
  int lock_changes = 0;

  always @(posedge clk_core) begin
    if (monitor_on && rst_n && irq_must_be_low && irq) begin
      fail("irq high while every interrupt is disabled");
    end
  end

  always @(lock) begin
    if (monitor_on && rst_n) begin
      lock_changes++;
    end
  end

  // STATUS[4] follows the lock pin, and STATUS[3] is set once lock has changed
  task automatic check_status_lock(input logic [15:0] status);
    if (status[4] !== lock) begin
      fail($sformatf("STATUS lock bit %0b differs from the lock pin %0b", status[4], lock));
    end
    if (status[3] !== (lock_changes != 0)) begin
      fail($sformatf("STATUS lock change bit %0b after %0d lock changes", status[3], lock_changes));
    end
  endtask

  // resets

  realtime reset_release_time = 0.0;

  // The first SPI frame after rst_n starts at the reset recovery time exactly
  always @(posedge rst_n) begin
    spi_ready_time = $realtime + SPI_RECOVERY_NS;
  end

  // Soft reset through CONTROL in mid-traffic. For a core reset the stream
  // ends with a frame that reaches the core while it is in reset, so that
  // frame is dropped and counted, and the case starts again from its first
  // word once the reset is over. Until then a packet can only be the next
  // one of the stream that was cut. For an ADC interface reset alone the frame
  // in flight is abandoned and sent again from its strobe in the first usable
  // ADC cycle after the reset, so the core still sees the whole stream.
  // The task returns when CS_n rises, so the next SPI frame can follow at
  // the minimum CS_n high time.
  task automatic soft_reset_in_traffic(input logic [15:0] control, input int replay_last,
                                       output realtime request_time);
    int position;
    int frame_start;
    realtime edge_time;
    realtime last_word_time;
    realtime spi_start_time;
    realtime reset_end_time;
    real write_length_ns;
    real lead_ns;

    write_length_ns = SPI_HALF_NS + 23.0 * 2.0 * SPI_HALF_NS;
    @(posedge adc_clk);
    #(0.1);
    position = adc_position;
    edge_time = adc_last_edge_time;
    if (!adc_streaming) begin
      fail("soft reset in traffic requested while the ADC stream is idle");
    end

    // word frame_start + i is launched at edge_time + (frame_start + i + 1 - position) periods
    lead_ns = control[0] ? CORE_RESET_LEAD_NS : 8.5 * adc_period_ns;
    frame_start = ((position + FRAME_WORDS - 1) / FRAME_WORDS) * FRAME_WORDS;
    forever begin
      last_word_time = edge_time + real'(frame_start + FRAME_WORDS - position) * adc_period_ns;
      spi_start_time = last_word_time - lead_ns - write_length_ns;
      if (spi_start_time > $realtime + 2.0 && spi_start_time >= spi_cs_rise_time + SPI_CS_HIGH_NS + 1.0) begin
        break;
      end
      frame_start += FRAME_WORDS;
    end
    if (frame_start + FRAME_WORDS > adc_stop_position) begin
      fail("ADC stream too short for a soft reset in traffic");
    end
    request_time = spi_start_time + write_length_ns;
    reset_end_time = request_time + real'(SPI_WRITE_CYCLES + SOFT_RESET_CYCLES) * period_ns;
    if (control[0]) begin
      adc_stop_position = frame_start + FRAME_WORDS;
    end else begin
      adc_abort_time = request_time;
      adc_abort_pending = 1'b1;
    end

    // the write, with its last rising edge at request_time
    wait_until(spi_start_time - 1.0);
    fork
      begin
        wait_until(reset_end_time);
        if (adc_streaming) begin
          fail("ADC stream still running at the end of a soft reset");
        end
        if (control[0]) begin
          checker_restart();
        end
        if (control[1]) begin
          adc_schedule(control[0] ? 0 : frame_start, replay_last, adc_first_edge_after(reset_end_time));
        end else begin
          adc_schedule(0, replay_last, reset_end_time);
        end
      end
    join_none
    spi_write(REG_CONTROL, control);
    if (spi_last_rise_time - request_time > 0.01 || request_time - spi_last_rise_time > 0.01) begin
      fail($sformatf("bench: the CONTROL write missed its planned time by %0.3f ns", spi_last_rise_time - request_time));
    end
  endtask

  // common steps

  // stream the loaded case from a reset release and check every packet
  task automatic start_case_after_reset();
    checker_restart();
    adc_schedule(0, case_words, adc_first_edge_after(reset_release_time));
  endtask

  task automatic finish_case(input bit check_lock);
    logic [15:0] status;
    logic [15:0] symbols;
    logic [15:0] doppler;

    adc_wait_idle(real'(case_words) * adc_period_ns + 10000.0);
    wait_packets(case_packets, 2.0 * block_ns());

    // nothing more may follow the last packet
    wait_cycles(2000);
    if (packets_checked != case_packets) begin
      fail($sformatf("case %s: %0d packets instead of %0d", case_name, packets_checked, case_packets));
    end

    spi_read(REG_STATUS, status);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("case %s: STATUS 0x%04h shows overflow or overrun", case_name, status));
    end
    if (check_lock) begin
      check_status_lock(status);
    end
    spi_read(REG_DOPPLER, doppler);
    spi_read(REG_SYMBOLS, symbols);
    $display("case %s: %0d packets checked, STATUS 0x%04h, DOPPLER 0x%04h, SYMBOLS %0d, lock %0b",
             case_name, packets_checked, status, doppler, symbols, lock);
    if (check_lock && symbols !== 16'(case_packets)) begin
      fail($sformatf("SYMBOLS reads %0d after %0d packets", symbols, case_packets));
    end
  endtask

  task automatic restore_configuration();
    spi_write(REG_THRESHOLD, THRESHOLD_RESET);
    spi_write(REG_SOFT_SHIFT, SOFT_SHIFT_RESET);
    spi_write(REG_DOPPLER_SHIFT, DOPPLER_SHIFT_RESET);
  endtask

  // the register values of the loaded case, written while the first block comes in
  task automatic configure_case();
    spi_write(REG_THRESHOLD, case_threshold);
    spi_write(REG_SOFT_SHIFT, case_soft_shift);
    spi_write(REG_DOPPLER_SHIFT, case_doppler_shift);
  endtask

  // chip reset through rst_n between two cases of a run
  task automatic chip_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    lock_changes = 0;
  endtask

  // runs

  // A case from reset: every packet against the model
  task automatic run_case(input string name, input real adc_period);
    load_case(name);
    set_adc_period(adc_period);
    extend_deadline(real'(case_words) * adc_period * 1.5 + 3.0 * block_ns() + 200000.0);
    irq_must_be_low = 1'b1;
    start_case_after_reset();
    configure_case();
    finish_case(1'b1);
  endtask

  // Sustained workload at 7.3 core cycles per sample
  task automatic run_workload();
    logic [15:0] search_max;
    logic [15:0] status;
    real cycles_per_sample;
    bit kept_up;

    load_case("workload");
    if (case_words < 6 * BLOCK_WORDS) begin
      fail("the workload case holds fewer than 6 blocks");
    end
    set_adc_period(ADC_WORKLOAD_PERIOD_NS);
    extend_deadline(real'(case_words) * adc_period_ns * 1.5 + 3.0 * block_ns() + 200000.0);
    irq_must_be_low = 1'b1;
    adc_frames_sent = 0;
    start_case_after_reset();
    configure_case();
    finish_case(1'b1);

    spi_read(REG_SEARCH_MAX, search_max);
    spi_read(REG_STATUS, status);
    $display("FIGURE search_cycles %0d", search_max);
    if (search_max == 16'd0 || search_max > SEARCH_CYCLES_MAX) begin
      fail($sformatf("longest search %0d cycles, limit %0d", search_max, SEARCH_CYCLES_MAX));
    end else if (search_max > SEARCH_CYCLES_TARGET) begin
      $display("note: longest search %0d cycles is above the design target of %0d", search_max, SEARCH_CYCLES_TARGET);
    end

    // The sustained rate is the input rate while the design kept up with it:
    // no overflow, no overrun and every packet as the model gives it.
    kept_up = (status & (STATUS_OVERFLOW | STATUS_OVERRUN)) == 16'h0000
              && packets_checked == case_packets && packet_mismatches == 0 && adc_frames_sent > 1;
    if (kept_up) begin
      cycles_per_sample = (adc_last_strobe_time - adc_first_strobe_time) / period_ns
                          / (real'(adc_frames_sent - 1) * 8.0);
    end else if (packets_checked > 1) begin
      cycles_per_sample = (last_packet_time - first_packet_time) / period_ns
                          / (real'(packets_checked - 1) * 2048.0);
      if (cycles_per_sample <= CYCLES_PER_SAMPLE_MAX) begin
        cycles_per_sample = CYCLES_PER_SAMPLE_MAX + 0.1;
      end
    end else begin
      cycles_per_sample = 99.0;
    end
    $display("FIGURE cycles_per_sample %0.4f", cycles_per_sample);
    if (!kept_up || cycles_per_sample > CYCLES_PER_SAMPLE_MAX) begin
      fail($sformatf("throughput %0.4f cycles per sample, limit %0.1f", cycles_per_sample, CYCLES_PER_SAMPLE_MAX));
    end
  endtask

  // Registers and the SPI frame
  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] pattern;
    logic [15:0] unused;
    bit completed;
    logic [6:0] addresses [$];
    logic [6:0] rw_address [4];
    logic [15:0] rw_mask [4];
    logic [15:0] patterns [4];
    int incomplete_write [8];
    int incomplete_read [4];
    realtime request_time;

    load_case(traffic_case);
    set_adc_period(ADC_PERIOD_NS);
    extend_deadline(4000000.0);
    irq_must_be_low = 1'b0;

    // MISO is released during rst_n even with CS_n low
    rst_n = 1'b0;
    #(10.0);
    spi_cs_n = 1'b0;
    #(10.0);
    check_miso_released("during rst_n with CS_n low");
    spi_cs_n = 1'b1;
    spi_cs_rise_time = $realtime;
    #(RESET_LENGTH_NS - 20.0);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    lock_changes = 0;

    // a write whose CS_n falls before the reset recovery time is ignored
    #(1.0);
    spi_ready_time = reset_release_time + SPI_EARLY_FRAME_NS;
    spi_write(REG_THRESHOLD, 16'hA5A5);

    // reset values, and unlisted addresses by walking ones
    addresses = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A,
                  7'h0B, 7'h0C, 7'h0F, 7'h10, 7'h20, 7'h40, 7'h7F, 7'h2A, 7'h55};
    foreach (addresses[index]) begin
      case (addresses[index])
        REG_ID: expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID");
        REG_THRESHOLD: expect_register(REG_THRESHOLD, THRESHOLD_RESET, 16'hFFFF, "THRESHOLD reset");
        REG_SOFT_SHIFT: expect_register(REG_SOFT_SHIFT, SOFT_SHIFT_RESET, 16'hFFFF, "SOFT_SHIFT reset");
        REG_DOPPLER_SHIFT: expect_register(REG_DOPPLER_SHIFT, DOPPLER_SHIFT_RESET, 16'hFFFF, "DOPPLER_SHIFT reset");
        default: expect_register(addresses[index], 16'h0000, 16'hFFFF, "reset value");
      endcase
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // read and write, back to back, half of them with CS_n on the last falling edge
    rw_address = '{REG_IRQ_ENABLE, REG_THRESHOLD, REG_SOFT_SHIFT, REG_DOPPLER_SHIFT};
    rw_mask = '{16'h000F, 16'hFFFF, 16'h003F, 16'h001F};
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    incomplete_write = '{0, 1, 7, 8, 9, 15, 16, 23};
    incomplete_read = '{8, 12, 16, 31};
    foreach (patterns[pattern_index]) begin
      spi_cs_on_last_fall = pattern_index[0];
      foreach (rw_address[index]) begin
        spi_write(rw_address[index], patterns[pattern_index] ^ 16'(index));
      end
      foreach (rw_address[index]) begin
        expect_register(rw_address[index], (patterns[pattern_index] ^ 16'(index)) & rw_mask[index], 16'hFFFF,
                        "read back");
      end
      if (irq !== 1'b0) begin
        fail("irq high with STATUS clear");
      end
    end
    spi_cs_on_last_fall = 1'b1;

    // read-only, write-only and unlisted addresses ignore writes
    spi_write(REG_ID, 16'h0000);
    spi_write(REG_DOPPLER, 16'hFFFF);
    spi_write(REG_SYMBOLS, 16'hFFFF);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_write(7'h0B, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID after a write");
    expect_register(REG_DOPPLER, 16'h0000, 16'hFFFF, "DOPPLER after a write");
    expect_register(REG_SYMBOLS, 16'h0000, 16'hFFFF, "SYMBOLS after a write");
    expect_register(REG_STATUS, 16'h0000, 16'hFFFF, "STATUS after a write of ones");
    expect_register(7'h0B, 16'h0000, 16'hFFFF, "unlisted address after a write");
    expect_register(7'h7F, 16'h0000, 16'hFFFF, "unlisted address after a write");
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL");

    // incomplete frames have no effect, and the next frame is whole
    spi_write(REG_THRESHOLD, 16'h1234);
    foreach (incomplete_write[index]) begin
      spi_cs_on_last_fall = index[0];
      spi_frame({1'b0, REG_THRESHOLD}, 16'h5678, incomplete_write[index], unused, completed);
      if (index % 2 == 1) begin
        spi_frame({1'b1, REG_THRESHOLD}, 16'h0000, incomplete_read[index / 2], unused, completed);
      end
      expect_register(REG_THRESHOLD, 16'h1234, 16'hFFFF, "THRESHOLD after incomplete frames");
    end
    spi_frame({1'b0, REG_SOFT_SHIFT}, 16'h0007, 23, unused, completed);
    expect_register(REG_SOFT_SHIFT, (16'h5A5A ^ 16'd2) & 16'h003F, 16'hFFFF, "SOFT_SHIFT after an incomplete frame");
    spi_cs_on_last_fall = 1'b1;

    // write frames at every phase of clk_core, CS_n rising on the last falling
    // edge, so that the core captures the held fields in every cycle of the crossing
    for (int step = 0; step < 20; step++) begin
      pattern = 16'(16'h8421 * (step + 1));
      #(SPI_CS_HIGH_NS);
      @(posedge clk_core);
      #(period_ns * real'(step) / 20.0);
      spi_write(REG_THRESHOLD, pattern);
      expect_register(REG_THRESHOLD, pattern, 16'hFFFF, "THRESHOLD, write at a swept phase");
    end

    // back-to-back accesses in ADC traffic, each exactly once
    adc_schedule(0, (BLOCK_WORDS * 5) / 4, $realtime);
    for (int round = 0; round < 8; round++) begin
      pattern = 16'(round * 16'h1111 + 16'h0101);
      spi_cs_on_last_fall = round[0];
      spi_write(REG_THRESHOLD, pattern);
      spi_write(REG_SOFT_SHIFT, ~pattern);
      spi_write(REG_IRQ_ENABLE, 16'h0000);
      expect_register(REG_THRESHOLD, pattern, 16'hFFFF, "THRESHOLD, back to back");
      expect_register(REG_SOFT_SHIFT, ~pattern & 16'h003F, 16'hFFFF, "SOFT_SHIFT, back to back");
      expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID, back to back");
      expect_register(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE, back to back");
    end
    spi_cs_on_last_fall = 1'b1;
    restore_configuration();

    // SEARCH_MAX: set by the first searches, cleared by any write
    adc_wait_idle(2.0 * block_ns());
    value = 16'h0000;
    for (int poll = 0; poll < 200 && value == 16'h0000; poll++) begin
      #(5000.0);
      spi_read(REG_SEARCH_MAX, value);
    end
    if (value == 16'h0000) begin
      fail("SEARCH_MAX still 0 after a complete block");
    end
    $display("spi: SEARCH_MAX %0d after the first block", value);
    wait_cycles(8 * SEARCH_CYCLES_MAX);
    spi_write(REG_SEARCH_MAX, 16'h0001);
    expect_register(REG_SEARCH_MAX, 16'h0000, 16'hFFFF, "SEARCH_MAX after a write");

    // frame error from a strobe inside a frame
    spi_write(REG_STATUS, 16'h000F);
    expect_register(REG_STATUS, 16'h0000, 16'h000F, "STATUS after clearing");
    for (int index = 0; index < 2 * FRAME_WORDS; index++) begin
      adc_inject[index] = {index == 0 || index == 5, 12'(index * 37)};
    end
    adc_inject_position = 0;
    adc_inject_count = 2 * FRAME_WORDS;
    adc_wait_idle(10000.0);
    wait_cycles(20);
    expect_register(REG_STATUS, STATUS_FRAME_ERROR, 16'h0007, "STATUS after a misplaced strobe");
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b1) begin
      fail("irq low with frame error set and enabled");
    end
    spi_write(REG_IRQ_ENABLE, 16'h000B);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b0) begin
      fail("irq high with only other interrupts enabled");
    end

    // overflow from a burst faster than the core clock
    set_adc_period(ADC_OVERFLOW_PERIOD_NS);
    adc_schedule(0, OVERFLOW_WORDS, $realtime);
    adc_wait_idle(10000.0);
    set_adc_period(ADC_PERIOD_NS);
    wait_cycles(20);
    expect_register(REG_STATUS, STATUS_OVERFLOW | STATUS_FRAME_ERROR, 16'h0005, "STATUS after overflow");
    if (irq !== 1'b1) begin
      fail("irq low with overflow set and enabled");
    end

    // write one to clear, bit by bit
    spi_write(REG_STATUS, 16'h0000);
    expect_register(REG_STATUS, STATUS_OVERFLOW | STATUS_FRAME_ERROR, 16'h0005, "STATUS after writing 0");
    spi_write(REG_STATUS, STATUS_OVERFLOW);
    expect_register(REG_STATUS, STATUS_FRAME_ERROR, 16'h0005, "STATUS after clearing overflow");
    if (irq !== 1'b0) begin
      fail("irq high after its status bit was cleared");
    end
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b1) begin
      fail("irq low with frame error set and enabled");
    end
    spi_write(REG_STATUS, STATUS_FRAME_ERROR);
    expect_register(REG_STATUS, 16'h0000, 16'h0007, "STATUS after clearing frame error");
    if (irq !== 1'b0) begin
      fail("irq high after STATUS was cleared");
    end
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // frames dropped during a core reset are counted; any write clears the count
    spi_write(REG_THRESHOLD, 16'h0123);
    spi_write(REG_FRAMES_DROPPED, 16'hFFFF);
    expect_register(REG_FRAMES_DROPPED, 16'h0000, 16'hFFFF, "FRAMES_DROPPED after a write");
    adc_schedule(0, 2 * BLOCK_WORDS, $realtime);
    adc_wait_position(4 * FRAME_WORDS);
    soft_reset_in_traffic(CONTROL_CORE_RESET, 8 * FRAME_WORDS, request_time);
    expect_register(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL during a core reset");
    expect_register(REG_THRESHOLD, 16'h0123, 16'hFFFF, "THRESHOLD kept through a core reset");
    adc_wait_idle(20000.0);
    expect_register(REG_FRAMES_DROPPED, 16'h0001, 16'hFFFF, "FRAMES_DROPPED after a core reset in traffic");
    spi_write(REG_FRAMES_DROPPED, 16'h0000);
    expect_register(REG_FRAMES_DROPPED, 16'h0000, 16'hFFFF, "FRAMES_DROPPED after a write");

    // Test mode: the ADC interface and out_clk run on clk_core. A misplaced
    // strobe must still raise the frame error, seen on irq, because SPI
    // itself runs on clk_core then.
    spi_write(REG_STATUS, 16'h000F);
    spi_write(REG_IRQ_ENABLE, STATUS_FRAME_ERROR);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b0) begin
      fail("irq high before the test mode check");
    end
    out_clock_unchecked = 1'b1;
    @(posedge clk_core);
    test_mode = 1'b1;
    for (int index = 0; index < 2 * FRAME_WORDS; index++) begin
      adc_inject[index] = {index == 0 || index == 5, 12'(index * 53)};
    end
    adc_inject_position = 0;
    adc_inject_count = 2 * FRAME_WORDS;
    repeat (4) begin
      @(posedge clk_core);
      #(0.1);
      if (out_clk !== 1'b1) begin
        fail("out_clk low after a clk_core rising edge in test mode");
      end
      @(negedge clk_core);
      #(0.1);
      if (out_clk !== 1'b0) begin
        fail("out_clk high after a clk_core falling edge in test mode");
      end
    end
    wait_cycles(3 * FRAME_WORDS);
    if (irq !== 1'b1) begin
      fail("irq low after a misplaced strobe in test mode");
    end
    @(posedge clk_core);
    test_mode = 1'b0;
    wait_cycles(8);
    out_clock_unchecked = 1'b0;
    spi_write(REG_STATUS, STATUS_FRAME_ERROR);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, 16'h0007, "STATUS after the test mode check");

    // nothing was decided, and register 0 is unchanged
    expect_register(REG_SYMBOLS, 16'h0000, 16'hFFFF, "SYMBOLS");
    expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID at the end");
    $display("spi: %0d frames", spi_frames);
  endtask

  // distance from a time to the nearest rising edge of a clock, given one of its rising edges
  function automatic real edge_distance(input realtime when, input realtime edge_time, input real period);
    real phase;
    phase = (when - edge_time) - period * $floor((when - edge_time) / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Resets: rst_n, core, ADC interface and both, each in mid-traffic
  task automatic run_resets();
    int point;
    logic [15:0] value;
    logic [15:0] symbols_start;
    logic [15:0] symbols_end;
    realtime request_time;
    realtime release_time;
    int low;
    int high;

    load_case(traffic_case);
    set_adc_period(ADC_PERIOD_NS);
    extend_deadline(real'(case_words) * adc_period_ns * 4.0 + 4.0 * block_ns() + 500000.0);
    irq_must_be_low = 1'b1;

    // random start state: run the stream and cut it with rst_n during an SPI write
    start_case_after_reset();
    configure_case();
    point = random_between(case_words / 8, (case_words * 7) / 8);
    adc_wait_position(point);
    $display("resets: rst_n at ADC word %0d", adc_position);
    fork
      spi_write(REG_THRESHOLD, 16'h1357);
    join_none
    #(real'(random_between(100, 1100)));

    // The release is kept at least 1 ns from every rising edge of clk_core
    // and adc_clk, so that the edges counted from it are unambiguous.
    while (edge_distance($realtime + RESET_LENGTH_NS, core_rise_time, period_ns) < 1.0
           || edge_distance($realtime + RESET_LENGTH_NS, adc_last_edge_time, adc_period_ns) < 1.0) begin
      #(0.5);
    end
    rst_n = 1'b0;
    packet_open = 1'b0;
    checking = 1'b0;
    adc_abort_time = $realtime;
    adc_abort_pending = 1'b1;
    #(20.0);
    spi_abort = 1'b1;
    #(RESET_LENGTH_NS - 20.0);
    rst_n = 1'b1;
    release_time = $realtime;
    reset_release_time = release_time;
    lock_changes = 0;

    // First cycle of each domain after rst_n. out_clk first rises on the
    // third clk_core edge. The ADC interface loses a strobe launched on the
    // first adc_clk edge and takes one on the second: the injected lone strobe
    // takes the first edge and the case starts on the second. The SPI port
    // takes a frame whose CS_n falls just after the sixth clk_core edge.
    fork
      begin
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
          @(posedge clk_core);
          #(0.1);
          if (out_clk !== (edge_number == 3)) begin
            fail($sformatf("out_clk %0b after clk_core edge %0d after rst_n, expected its first rise on edge 3",
                           out_clk, edge_number));
          end
        end
      end
    join_none
    adc_inject[0] = {1'b1, 12'h5A5};
    adc_inject_position = 0;
    adc_inject_count = 1;
    checker_restart();
    adc_schedule(0, case_words, release_time);
    // after the rst_n process has set the default recovery time
    #(0.01);
    spi_ready_time = core_rise_time + 6.0 * period_ns + 0.5;
    spi_cs_rise_time = 0.0;
    expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID read with CS_n falling just after the sixth clk_core edge");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, 16'hFFFF, "THRESHOLD after a write cut by rst_n");
    configure_case();
    spi_read(REG_SYMBOLS, symbols_start);
    expect_register(REG_STATUS, 16'h0000, STATUS_FRAME_ERROR,
                    "STATUS frame error after a lone strobe on the first adc_clk edge after rst_n");

    // core datapath reset alone
    point = random_between(case_words / 8, case_words / 2);
    adc_wait_position(point);
    spi_write(REG_FRAMES_DROPPED, 16'h0000);
    $display("resets: core reset at ADC word %0d after %0d packets", adc_position, packets_checked);
    soft_reset_in_traffic(CONTROL_CORE_RESET, case_words, request_time);
    expect_register(REG_DOPPLER, 16'h0000, 16'hFFFF, "DOPPLER right after a core reset");
    if (lock !== 1'b0) begin
      fail("lock high after a core reset");
    end
    expect_register(REG_FRAMES_DROPPED, 16'h0001, 16'hFFFF, "FRAMES_DROPPED after a core reset in traffic");

    // ADC interface reset alone: the stream goes on without the lost frame
    point = random_between(case_words / 8, case_words / 2);
    adc_wait_position(point);
    spi_write(REG_FRAMES_DROPPED, 16'h0000);
    $display("resets: ADC interface reset at ADC word %0d after %0d packets", adc_position, packets_checked);
    soft_reset_in_traffic(CONTROL_ADC_RESET, case_words, request_time);
    expect_register(REG_THRESHOLD, case_threshold, 16'hFFFF, "THRESHOLD kept through an ADC interface reset");
    expect_register(REG_FRAMES_DROPPED, 16'h0000, 16'hFFFF, "FRAMES_DROPPED after an ADC interface reset");

    // both together, later in the same stream
    low = adc_position + BLOCK_WORDS / 2;
    high = case_words - 8 * FRAME_WORDS;
    point = low < high ? random_between(low, high) : high;
    adc_wait_position(point);
    $display("resets: core and ADC interface reset at ADC word %0d after %0d packets", adc_position, packets_checked);
    soft_reset_in_traffic(CONTROL_CORE_RESET | CONTROL_ADC_RESET, case_words, request_time);
    expect_register(REG_ID, ID_VALUE, 16'hFFFF, "ID right after both soft resets");
    spi_read(REG_SYMBOLS, symbols_start);
    spi_read(REG_FRAMES_DROPPED, value);
    if (value > 16'd1) begin
      fail($sformatf("FRAMES_DROPPED %0d after a reset of both units", value));
    end

    // the last replay runs to its end
    finish_case(1'b0);
    spi_read(REG_SYMBOLS, symbols_end);
    if (16'(symbols_end - symbols_start) !== 16'(case_packets)) begin
      fail($sformatf("SYMBOLS advanced by %0d over a replay of %0d packets", 16'(symbols_end - symbols_start), case_packets));
    end
  endtask

  // Input above capacity: overrun without overflow, overflow, and recovery
  task automatic run_overflow();
    logic [15:0] status;
    int position;

    load_case(traffic_case);
    if (case_words < OVERRUN_BLOCKS * BLOCK_WORDS) begin
      fail("the overflow run needs a case of three blocks");
    end
    extend_deadline(real'(case_words) * ADC_PERIOD_NS * 1.5 + 6.0 * BLOCK_WORDS * ADC_PERIOD_NS + 300000.0);
    irq_must_be_low = 1'b0;

    // blocks faster than the searches: pipeline overrun, the FIFO keeps up
    set_adc_period(ADC_OVERRUN_PERIOD_NS);
    adc_schedule(0, OVERRUN_BLOCKS * BLOCK_WORDS, adc_first_edge_after(reset_release_time));
    configure_case();
    adc_wait_idle(real'(OVERRUN_BLOCKS * BLOCK_WORDS) * adc_period_ns + 10000.0);
    wait_cycles(200);
    spi_read(REG_STATUS, status);
    $display("overflow: STATUS 0x%04h after %0d blocks at %0.1f ns per word", status, OVERRUN_BLOCKS, adc_period_ns);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) !== STATUS_OVERRUN) begin
      fail($sformatf("STATUS 0x%04h after blocks faster than the pipeline, expected overrun alone", status));
    end
    if (irq !== 1'b0) begin
      fail("irq high with every interrupt disabled");
    end
    spi_write(REG_IRQ_ENABLE, STATUS_OVERRUN);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b1) begin
      fail("irq low with overrun set and enabled");
    end
    spi_write(REG_IRQ_ENABLE, STATUS_OVERFLOW);
    wait_cycles(SPI_WRITE_CYCLES + 2);
    if (irq !== 1'b0) begin
      fail("irq high with overrun set and only overflow enabled");
    end
    spi_write(REG_IRQ_ENABLE, STATUS_OVERFLOW | STATUS_OVERRUN);
    spi_write(REG_STATUS, STATUS_OVERFLOW);
    expect_register(REG_STATUS, STATUS_OVERRUN, STATUS_OVERFLOW | STATUS_OVERRUN, "STATUS after clearing overflow");
    if (irq !== 1'b1) begin
      fail("irq low with overrun still set");
    end
    spi_write(REG_STATUS, STATUS_OVERRUN);
    expect_register(REG_STATUS, 16'h0000, STATUS_OVERFLOW | STATUS_OVERRUN, "STATUS after clearing overrun");
    if (irq !== 1'b0) begin
      fail("irq high after overrun was cleared");
    end

    // words faster than the core clock: FIFO overflow
    set_adc_period(ADC_OVERFLOW_PERIOD_NS);
    adc_schedule(0, OVERFLOW_WORDS, $realtime);
    adc_wait_idle(10000.0);
    set_adc_period(ADC_PERIOD_NS);
    wait_cycles(20);
    spi_read(REG_STATUS, status);
    $display("overflow: STATUS 0x%04h after %0d words at %0.1f ns per word", status, OVERFLOW_WORDS, ADC_OVERFLOW_PERIOD_NS);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%04h after words faster than the core, expected overflow", status));
    end
    if (irq !== 1'b1) begin
      fail("irq low with overflow set and enabled");
    end
    spi_write(REG_STATUS, STATUS_OVERFLOW | STATUS_OVERRUN);
    expect_register(REG_STATUS, 16'h0000, STATUS_OVERFLOW | STATUS_OVERRUN, "STATUS after clearing overflow");
    if (irq !== 1'b0) begin
      fail("irq high after overflow was cleared");
    end

    // A frame cut by an overflow is not processed. Two frames at less than
    // 4.25 ns per word bring 32 words in the time the core takes fewer than
    // 16, so the FIFO overflows, and as 16 words always fit, only the second
    // frame is cut. After both soft resets, frames at the normal rate and four
    // such bursts at different rates leave the block one frame short until
    // another frame comes.
    spi_write(REG_CONTROL, CONTROL_CORE_RESET | CONTROL_ADC_RESET);
    wait_cycles(SPI_WRITE_CYCLES + SOFT_RESET_CYCLES);
    spi_write(REG_SEARCH_MAX, 16'h0000);
    position = (255 - CUT_BURSTS) * FRAME_WORDS;
    adc_schedule(0, position, adc_first_edge_after($realtime));
    adc_wait_idle(block_ns() + 10000.0);
    for (int burst = 0; burst < CUT_BURSTS; burst++) begin
      set_adc_period(ADC_CUT_BURST_PERIOD_NS - 0.5 * real'(burst));
      adc_schedule(position, position + 2 * FRAME_WORDS, $realtime);
      adc_wait_idle(10000.0);
      set_adc_period(ADC_PERIOD_NS);
      position += 2 * FRAME_WORDS;
      wait_cycles(20);
      expect_register(REG_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, "STATUS after a burst of two frames");
      spi_write(REG_STATUS, STATUS_OVERFLOW);
    end
    wait_cycles(SEARCH_CYCLES_MAX + 200);
    expect_register(REG_SEARCH_MAX, 16'h0000, 16'hFFFF, "SEARCH_MAX with the frames cut by overflows missing");
    adc_schedule(position, position + FRAME_WORDS, $realtime);
    adc_wait_idle(10000.0);
    wait_cycles(SEARCH_CYCLES_MAX + 200);
    spi_read(REG_SEARCH_MAX, status);
    if (status == 16'h0000) begin
      fail("no search after the frame that completes the block");
    end
    spi_write(REG_STATUS, STATUS_OVERFLOW | STATUS_OVERRUN);

    // recovery: both soft resets, then the case at the normal rate
    spi_write(REG_CONTROL, CONTROL_CORE_RESET | CONTROL_ADC_RESET);
    wait_cycles(SPI_WRITE_CYCLES + SOFT_RESET_CYCLES);
    checker_restart();
    adc_schedule(0, case_words, adc_first_edge_after($realtime));
    irq_must_be_low = 1'b1;
    finish_case(1'b0);
    irq_must_be_low = 1'b0;
    spi_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // Loss of signal: silent frames after a case. The searches find nothing, so
  // after four such blocks the detector returns to acquisition and clears
  // lock. The packets of the first silent blocks still hold the end of the
  // case, which the model's case does not give, so they are counted and not
  // compared.
  task automatic run_silence();
    logic [15:0] status;
    int lock_changes_before;

    if (lock !== 1'b1) begin
      fail("lock low at the end of the case, so its loss cannot be seen");
    end
    lock_changes_before = lock_changes;
    extend_deadline(real'(SILENT_BLOCKS) * block_ns() + 100000.0);
    packets_unchecked = 1'b1;
    adc_silent_index = 0;
    adc_silent_words = SILENT_BLOCKS * BLOCK_WORDS;
    adc_wait_idle(real'(SILENT_BLOCKS) * block_ns() + 10000.0);
    wait_cycles(2000);
    spi_read(REG_STATUS, status);
    $display("silence: %0d packets, STATUS 0x%04h, lock %0b after %0d silent blocks", packets_extra, status, lock, SILENT_BLOCKS);
    if (lock !== 1'b0 || lock_changes == lock_changes_before) begin
      fail("lock still high after silent blocks");
    end
    check_status_lock(status);
    if (packets_extra > LOST_BLOCKS) begin
      fail($sformatf("%0d packets from silent blocks, at most %0d expected", packets_extra, LOST_BLOCKS));
    end
  endtask

  // Output bus timing, with a case to carry packets
  task automatic run_out_timing();
    run_case(traffic_case, ADC_PERIOD_NS);
    $display("out_timing: %0d output changes, %0.3f to %0.3f ns after out_clk, %0d out_clk periods",
             out_changes, out_change_min_ns, out_change_max_ns, out_clk_periods);
    if (out_changes == 0 || out_clk_periods == 0) begin
      fail("no output activity to time");
    end
  endtask

  // main

  initial begin : main
    // plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    traffic_case = TRAFFIC_CASE;
    void'($value$plusargs("case=%s", traffic_case));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ 32'(seed);
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    set_adc_period(ADC_PERIOD_NS);
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    // power-on reset at its minimum length
    extend_deadline(100000.0);
    clocks_on = 1'b1;
    #(POWER_UP_NS);
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    monitor_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "spi": run_spi();
      "resets": run_resets();
      "overflow": run_overflow();
      "drift": begin
        run_case("drift", ADC_PERIOD_NS);
        chip_reset();
        run_case("drift_fine", ADC_PERIOD_NS);
      end
      "doppler_step": run_case("doppler_step", ADC_PERIOD_NS);
      "delay_limit": run_case("delay_limit", ADC_PERIOD_NS);
      "phase_flip": run_case("phase_flip", ADC_PERIOD_NS);
      "startup_phase": begin
        run_case("startup_phase", ADC_PERIOD_NS);
        chip_reset();
        run_case("startup_aligned", ADC_PERIOD_NS);
      end
      "startup_single": begin
        run_case("startup_single", ADC_PERIOD_NS);
        run_silence();
      end
      "channel_phase": run_case("channel_phase", ADC_PERIOD_NS);
      "out_timing": run_out_timing();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
