// Chip-port drivers and monitors of the regression benches, included in each
// bench module: chip and pads, clocks, reset, ADC stream from a case, SPI
// master, packet capture, lock monitor and reporting. Everything here follows
// the interface specification; nothing reaches inside the chip.

  // registers
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_THRESHOLD = 7'h04;
  localparam logic [6:0] REG_SOFT_SHIFT = 7'h05;
  localparam logic [6:0] REG_DOPPLER_SHIFT = 7'h06;
  localparam logic [6:0] REG_SYMBOLS = 7'h0A;

  localparam logic [15:0] CONTROL_ADC_RESET = 16'h0002;
  localparam logic [15:0] STATUS_OVERFLOW = 16'h0001;
  localparam logic [15:0] STATUS_OVERRUN = 16'h0002;
  localparam logic [15:0] STATUS_FRAME_ERROR = 16'h0004;
  localparam logic [15:0] STATUS_LOCK = 16'h0010;

  // ADC framing
  localparam int FRAME_WORDS = 16;
  localparam int BLOCK_WORDS = 256 * FRAME_WORDS;
  localparam int ADC_WORDS_MAX = 1 << 18;
  localparam int PACKETS_MAX = 1 << 10;

  // port timing
  localparam real ADC_PERIOD_NS = 31.25;
  localparam real ADC_DATA_DELAY_NS = 12.0;
  localparam real BLOCK_NS = BLOCK_WORDS * ADC_PERIOD_NS;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_MOSI_DELAY_NS = 10.0;
  localparam real SPI_CS_HIGH_NS = 50.0;
  localparam real SPI_RECOVERY_NS = 60.0;
  localparam real RESET_LENGTH_NS = 140.0;

  // rst_n is high this long before the first reset, so that every reset net
  // of a two-state simulation sees a falling edge
  localparam real POWER_UP_NS = 200.0;

  // chip ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h000;
  logic adc_frame = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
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

  // reporting

  string bench_name = "bench";
  int errors = 0;
  realtime deadline_ns = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%s: no errors", bench_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", bench_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog on simulated time
  initial begin : watchdog
    forever begin
      #(10000.0);
      if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
        $display("ERROR: watchdog expired at %0.0f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // clocks
  real core_period_ns = 8.51;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : adc_clock
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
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

  string cases_dir = "tests/cases";
  string case_name = "";
  logic [12:0] adc_words [ADC_WORDS_MAX];
  logic [15:0] expected_packets [PACKETS_MAX];
  logic [15:0] sent_symbols [PACKETS_MAX];
  logic [31:0] case_counts [2];
  logic [15:0] case_registers [3];
  int case_words = 0;
  int case_packets = 0;

  task automatic load_case(input string name);
    string path;
    path = {cases_dir, "/", name};
    case_counts[0] = 32'd0;
    case_counts[1] = 32'd0;
    $readmemh({path, "/counts.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_packets = int'(case_counts[1]);
    if (case_words <= 0 || case_words > ADC_WORDS_MAX || case_packets <= 0 || case_packets > PACKETS_MAX) begin
      fail($sformatf("case %s: counts %0d words, %0d packets missing or out of range", path, case_words, case_packets));
      finish_bench();
    end
    $readmemh({path, "/adc.hex"}, adc_words, 0, case_words - 1);
    $readmemh({path, "/expected.hex"}, expected_packets, 0, case_packets - 1);
    $readmemh({path, "/symbols.hex"}, sent_symbols, 0, case_packets - 1);

    // THRESHOLD, SOFT_SHIFT, DOPPLER_SHIFT
    $readmemh({path, "/registers.hex"}, case_registers);
    case_name = name;
    $display("case %s: %0d ADC words (%0d blocks), %0d packets", name, case_words, case_words / BLOCK_WORDS,
             case_packets);
  endtask

  // resets

  realtime release_time = 0.0;
  realtime spi_free_time = 0.0;

  task automatic chip_reset();
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    release_time = $realtime;
    spi_free_time = release_time + SPI_RECOVERY_NS;
  endtask

  task automatic power_up_reset();
    #(POWER_UP_NS);
    chip_reset();
  endtask

  // ADC stream: one word a rising edge of adc_clk, changing 12 ns after it;
  // 0 with adc_frame low while idle

  bit adc_on = 1'b0;
  int adc_next = 0;
  int adc_frames_sent = 0;
  int adc_frames_cut = 0;

  // words kept of each next frame that is cut, one entry a frame
  int adc_cut_queue [$];
  int adc_cut_left = 0;

  always @(posedge adc_clk) begin : adc_launch
    logic [12:0] word;
    word = 13'h0000;
    if (adc_on && adc_next < case_words) begin
      word = adc_words[adc_next];
      adc_next++;
      if (word[12]) begin
        adc_frames_sent++;
        adc_cut_left = 0;
        if (adc_cut_queue.size() > 0) begin
          adc_cut_left = adc_cut_queue.pop_front();
        end
      end

      // cut: the next word is the strobe of the next frame
      if (adc_cut_left > 0) begin
        adc_cut_left--;
        if (adc_cut_left == 0) begin
          adc_next = (adc_next / FRAME_WORDS + 1) * FRAME_WORDS;
          adc_frames_cut++;
        end
      end
    end
    if (adc_next >= case_words) begin
      adc_on = 1'b0;
    end
    #(ADC_DATA_DELAY_NS);
    adc_frame = word[12];
    adc_data = word[11:0];
  end

  // The case starts on the third rising edge of adc_clk after rst_n rises,
  // the first that the interface specification gives the board.
  task automatic adc_start();
    wait_until(release_time);
    repeat (2) @(posedge adc_clk);
    #(1.0);
    adc_next = 0;
    adc_on = 1'b1;
  endtask

  // cut the next frame whose strobe is launched after words_kept words
  task automatic adc_cut_next(input int words_kept);
    adc_cut_queue.push_back(words_kept);
  endtask

  task automatic adc_wait_end(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (adc_on && $realtime < limit) begin
      #(1000.0);
    end
    if (adc_on) begin
      fail("ADC stream did not end");
    end
  endtask

  // SPI master: mode 0 at 20 MHz, MSB first, MOSI changing 10 ns after the
  // falling edge, CS_n rising on the last falling edge

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, output logic [15:0] read_data);
    logic [31:0] bits_out;
    logic [31:0] bits_in;
    int clocks;
    clocks = command[7] ? 32 : 24;
    bits_out = {command, data, 8'h00};
    bits_in = 32'h0;
    wait_until(spi_free_time);
    spi_mosi = bits_out[31];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int index = 0; index < clocks; index++) begin
      // rising edge: the master samples MISO
      bits_in[31 - index] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);

      // falling edge: the next MOSI bit
      spi_sclk = 1'b0;
      if (index < clocks - 1) begin
        #(SPI_MOSI_DELAY_NS);
        spi_mosi = bits_out[30 - index];
        #(SPI_HALF_NS - SPI_MOSI_DELAY_NS);
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_free_time = $realtime + SPI_CS_HIGH_NS;
    read_data = bits_in[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b0, address}, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, value);
  endtask

  // the register values of the loaded case
  task automatic write_case_registers();
    spi_write(REG_THRESHOLD, case_registers[0]);
    spi_write(REG_SOFT_SHIFT, case_registers[1]);
    spi_write(REG_DOPPLER_SHIFT, case_registers[2]);
  endtask

  // packets captured on the rising edges of out_clk

  logic [15:0] packets [PACKETS_MAX];
  bit packet_locked [PACKETS_MAX];
  realtime packet_times [PACKETS_MAX];
  int packet_count = 0;
  bit byte_pending = 1'b0;
  logic [7:0] first_byte = 8'h00;

  always @(posedge out_clk) begin : packet_capture
    if (!rst_n) begin
      byte_pending = 1'b0;
    end else if (out_valid && out_sop) begin
      if (byte_pending) begin
        fail("start of packet inside a packet");
      end
      first_byte = out_data;
      byte_pending = 1'b1;
    end else if (out_valid) begin
      if (!byte_pending) begin
        fail($sformatf("byte 0x%02h without a start of packet", out_data));
      end else if (packet_count < PACKETS_MAX) begin
        packets[packet_count] = {first_byte, out_data};
        packet_locked[packet_count] = lock;
        packet_times[packet_count] = $realtime;
        packet_count++;
      end
      byte_pending = 1'b0;
    end else begin
      if (byte_pending) begin
        fail("packet of one byte");
      end
      if (out_sop) begin
        fail("out_sop without out_valid");
      end
      byte_pending = 1'b0;
    end
  end

  task automatic wait_packets(input int count, input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (packet_count < count && $realtime < limit) begin
      #(1000.0);
    end
  endtask

  // The bits that a packet decides: b1 (soft_Q < 0) in bit 1, b0 (soft_I < 0) in bit 0
  function automatic logic [1:0] decided_bits(input logic [15:0] packet);
    return {packet[7], packet[15]};
  endfunction

  // Symbol of a packet, counted from the first packet: one symbol a block
  // period, so a block without a packet leaves a gap of two periods.
  function automatic int packet_symbol(input int index);
    int symbol;
    symbol = 0;
    for (int later = 1; later <= index; later++) begin
      symbol += $rtoi((packet_times[later] - packet_times[later - 1]) / BLOCK_NS + 0.5);
    end
    return symbol;
  endfunction

  // lock

  int lock_rises = 0;
  int lock_falls = 0;
  realtime lock_rise_time = 0.0;
  realtime lock_fall_time = 0.0;

  always @(posedge lock) begin : lock_rise
    if (rst_n) begin
      lock_rises++;
      lock_rise_time = $realtime;
      $display("lock rises at %0.1f us", $realtime / 1000.0);
    end
  end

  always @(negedge lock) begin : lock_fall
    if (rst_n) begin
      lock_falls++;
      lock_fall_time = $realtime;
      $display("lock falls at %0.1f us", $realtime / 1000.0);
    end
  end

  task automatic wait_lock(input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (lock !== 1'b1 && $realtime < limit) begin
      #(1000.0);
    end
  endtask

  // common start: plusargs, reset, the case stream and its registers
  task automatic start_case(input string name, input real length_ns);
    void'($value$plusargs("cases=%s", cases_dir));
    load_case(name);
    deadline_ns = length_ns;
    power_up_reset();
    adc_start();
    write_case_registers();
  endtask
