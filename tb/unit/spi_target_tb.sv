// Unit bench: SPI target and register file through the MISO pad
`timescale 1ns / 1ps

module spi_target_tb;

  // Register addresses
  localparam int ID = 8'h00;
  localparam int CONTROL = 8'h01;
  localparam int STATUS = 8'h02;
  localparam int IRQ_ENABLE = 8'h03;
  localparam int THRESHOLD = 8'h04;
  localparam int SOFT_SHIFT = 8'h05;
  localparam int DOPPLER_SHIFT = 8'h06;
  localparam int SEARCH_MAX = 8'h07;
  localparam int FRAMES_DROPPED = 8'h08;
  localparam int DOPPLER = 8'h09;
  localparam int SYMBOLS = 8'h0A;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sys_rst_n;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        miso_core;
  logic        miso_oe;
  wire         spi_miso;

  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic        overflow_pulse = 1'b0;
  logic        overrun_pulse = 1'b0;
  logic        error_pulse = 1'b0;
  logic        dropped_pulse = 1'b0;
  logic        lock = 1'b0;
  logic        search_done_pulse = 1'b0;
  logic [15:0] search_cycles = 16'd0;
  logic [23:0] dop_inc = 24'h000000;
  logic [15:0] symbol_count = 16'd0;

  // Collisions with a register write in the same core cycle
  logic [3:0]  collide_status = 4'd0;
  logic        collide_search = 1'b0;
  logic        collide_dropped = 1'b0;
  logic [15:0] collide_cycles = 16'd0;

  logic        adc_overflow;
  logic        pipeline_overrun;
  logic        frame_error;
  logic        frame_dropped;
  logic        search_done;
  logic [15:0] search_cycles_in;
  logic        status_write;

  logic        core_soft_reset_req;
  logic        adc_soft_reset_req;
  logic [15:0] threshold;
  logic [5:0]  soft_shift;
  logic [4:0]  dop_shift;
  logic        irq;

  real         core_half = 4.255;
  real         sclk_half = 25.0;
  real         sclk_half_list [3] = '{25.0, 29.3, 100.0};
  int          read_only_list [3] = '{ID, DOPPLER, SYMBOLS};
  int          errors = 0;
  int          write_count = 0;
  int          read_count = 0;
  logic [6:0]  last_write_addr;
  logic [15:0] last_write_data;
  logic [6:0]  last_read_addr;
  logic [15:0] expected [128];
  int          core_request_cycles = 0;
  int          adc_request_cycles = 0;
  event        reset_request;
  real         reset_delay = 0.0;
  real         reset_length = 140.0;
  int          reset_pulses = 0;
  int          writes_at_reset = 0;
  int          reads_at_reset = 0;
  int          release_edges = 0;
  bit          stop_on_reset = 1'b0;

  always #(core_half) clk = ~clk;

  // Core-side reset release, as the clock and reset unit gives it
  reset_sync u_sys_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (sys_rst_n)
  );

  // Rising core edges since rst_n last rose
  always @(posedge rst_n) begin
    release_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      release_edges++;
    end
  end

  assign status_write = reg_write & (reg_addr == 7'(STATUS));
  assign adc_overflow = overflow_pulse | (status_write & collide_status[0]);
  assign pipeline_overrun = overrun_pulse | (status_write & collide_status[1]);
  assign frame_error = error_pulse | (status_write & collide_status[2]);
  assign search_done = search_done_pulse | (reg_write & (reg_addr == 7'(SEARCH_MAX)) & collide_search);
  assign search_cycles_in = collide_search ? collide_cycles : search_cycles;
  assign frame_dropped = dropped_pulse | (reg_write & (reg_addr == 7'(FRAMES_DROPPED)) & collide_dropped);

  spi_target u_spi (
    .spi_clk     (spi_sclk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (miso_core),
    .spi_miso_oe (miso_oe),
    .clk         (clk),
    .sys_rst_n   (sys_rst_n),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  regfile u_regfile (
    .clk                 (clk),
    .rst_n               (sys_rst_n),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .adc_overflow        (adc_overflow),
    .pipeline_overrun    (pipeline_overrun),
    .frame_error         (frame_error),
    .frame_dropped       (frame_dropped),
    .lock                (lock),
    .search_done         (search_done),
    .search_cycles       (search_cycles_in),
    .dop_inc             (dop_inc),
    .symbol_count        (symbol_count),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .threshold           (threshold),
    .soft_shift          (soft_shift),
    .dop_shift           (dop_shift),
    .irq                 (irq)
  );

  // The board pulls MISO up, so a released pad reads 1
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (miso_core),
    .c2p_en (miso_oe)
  );

  pullup (spi_miso);

  // Access monitor
  always_ff @(posedge clk) begin
    if (reg_write) begin
      write_count <= write_count + 1;
      last_write_addr <= reg_addr;
      last_write_data <= reg_wdata;
    end
    if (reg_read) begin
      read_count <= read_count + 1;
      last_read_addr <= reg_addr;
    end
  end

  // Soft-reset request lengths
  always @(posedge clk) begin
    core_request_cycles += int'(core_soft_reset_req);
    adc_request_cycles += int'(adc_soft_reset_req);
  end

  // Chip reset pulses requested by the stimulus; the access counts at the
  // falling edge tell what a transfer did before the reset
  initial begin
    forever begin
      @(reset_request);
      #(reset_delay);
      rst_n = 1'b0;
      writes_at_reset = write_count;
      reads_at_reset = read_count;
      #(reset_length);
      rst_n = 1'b1;
      release_edges = 0;
      reset_pulses++;
    end
  end

  // Watchdog
  initial begin
    #(20ms);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Bit i of a frame: tx holds the frame at its low end, or its first 64 bits
  function automatic logic frame_bit(input logic [63:0] tx, input int nbits, input int i);
    if (nbits <= 64) begin
      return tx[nbits-1-i];
    end
    return (i < 64) ? tx[63-i] : 1'b0;
  endfunction

  // One mode 0 frame of nbits clocks; only the first cut clocks are given
  task automatic spi_frame(input int nbits, input logic [63:0] tx, output logic [31:0] rx,
                           input bit cs_on_last_fall, input int cut);
    int clocks;
    clocks = (cut > 0 && cut < nbits) ? cut : nbits;
    rx = 32'd0;
    spi_cs_n = 1'b0;
    spi_mosi = frame_bit(tx, nbits, 0);
    #(sclk_half);
    for (int i = 0; i < clocks; i++) begin
      if (stop_on_reset && !rst_n) begin
        break;
      end
      rx = {rx[30:0], spi_miso};
      if (rst_n && (nbits != 32 || i < 16) && spi_miso !== 1'b0) begin
        fail($sformatf("MISO not low in bit %0d of a %0d-bit frame", i, nbits));
      end
      spi_sclk = 1'b1;
      #(sclk_half);
      spi_sclk = 1'b0;
      if (stop_on_reset && !rst_n) begin
        break;
      end
      if (i == clocks - 1 && cs_on_last_fall) begin
        spi_cs_n = 1'b1;
      end
      if (i < nbits - 1) begin
        spi_mosi = frame_bit(tx, nbits, i + 1);
      end
      #(sclk_half);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(50.0);
    if (spi_miso !== 1'b1) begin
      fail("MISO driven while deselected");
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic spi_write(input int addr, input logic [15:0] data, input bit cs_on_last_fall = 1'b0);
    logic [31:0] rx;
    int previous;
    previous = write_count;
    spi_frame(24, {8'd0, 1'b0, 7'(addr), data}, rx, cs_on_last_fall, 0);
    wait_core(8);
    if (write_count != previous + 1) begin
      fail($sformatf("write to %02h gave %0d accesses", addr, write_count - previous));
    end else if (last_write_addr != 7'(addr) || last_write_data != data) begin
      fail($sformatf("write to %02h arrived as %02h = %04h", addr, last_write_addr, last_write_data));
    end
  endtask

  task automatic spi_read(input int addr, output logic [15:0] data, input bit cs_on_last_fall = 1'b0);
    logic [31:0] rx;
    int previous;
    previous = read_count;
    spi_frame(32, {1'b1, 7'(addr), 24'd0}, rx, cs_on_last_fall, 0);
    data = rx[15:0];
    wait_core(2);
    if (read_count != previous + 1) begin
      fail($sformatf("read of %02h gave %0d accesses", addr, read_count - previous));
    end else if (last_read_addr != 7'(addr)) begin
      fail($sformatf("read of %02h arrived as %02h", addr, last_read_addr));
    end
  endtask

  task automatic check_read(input int addr, input logic [15:0] value, input bit cs_on_last_fall = 1'b0);
    logic [15:0] data;
    spi_read(addr, data, cs_on_last_fall);
    if (data !== value) begin
      fail($sformatf("register %02h read %04h, expected %04h", addr, data, value));
    end
  endtask

  task automatic check_all();
    for (int addr = 0; addr < 11; addr++) begin
      check_read(addr, expected[addr]);
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #(140.0);
    rst_n = 1'b1;
    #(60.0);
  endtask

  task automatic reset_expected();
    for (int addr = 0; addr < 128; addr++) begin
      expected[addr] = 16'd0;
    end
    expected[ID] = 16'hD3ED;
    expected[THRESHOLD] = 16'h0100;
    expected[SOFT_SHIFT] = 16'd20;
    expected[DOPPLER_SHIFT] = 16'd8;
    expected[DOPPLER] = dop_inc[23:8];
  endtask

  // Length of each soft-reset request in core cycles
  task automatic measure_soft_reset(input logic [15:0] value);
    core_request_cycles = 0;
    adc_request_cycles = 0;
    spi_write(CONTROL, value);
    wait_core(30);
    if (core_request_cycles != (value[0] ? 16 : 0) || adc_request_cycles != (value[1] ? 16 : 0)) begin
      fail($sformatf("CONTROL %0h: core reset %0d cycles, ADC reset %0d", value, core_request_cycles, adc_request_cycles));
    end
  endtask

  // A frame of two write commands with rst_n rising 3 ns before rising edge start
  task automatic frame_across_release(input int start);
    logic [31:0] rx;
    int previous;
    previous = write_count;
    reset_delay = 0.0;
    reset_length = sclk_half * (2 * start + 1) - 3.0;
    -> reset_request;
    spi_frame(48, {16'd0, 1'b0, 7'(IRQ_ENABLE), 16'hFFFF, 1'b0, 7'(IRQ_ENABLE), 16'hFFFF}, rx, 1'b0, 0);
    wait_core(8);
    if (write_count != previous) begin
      fail($sformatf("frame across the reset release (%0d) was performed", start));
    end
  endtask

  // The SPI port arms on the spi_cs_n sample of the sixth rising core edge
  // after rst_n rises. A frame whose spi_cs_n falls offset_ns after that edge
  // starts here; a negative offset starts it in the cycle before.
  task automatic wait_spi_exit(input real offset_ns);
    int edge_number;
    edge_number = (offset_ns < 0.0) ? 5 : 6;
    wait (rst_n);
    if (release_edges > edge_number) begin
      fail($sformatf("bench: core edge %0d after the reset has passed", edge_number));
    end
    wait (release_edges == edge_number);
    #((offset_ns < 0.0) ? 2.0 * core_half + offset_ns : offset_ns);
  endtask

  // rst_n of the minimum length falls offset_ns after the SCLK edge that
  // issues a write (24th) or read (8th) request, and the master stops the
  // frame while rst_n is low. The access is performed whole or not at all,
  // nothing follows the release, and the first frame that the port takes
  // after the release is performed: its spi_cs_n falls 0.5 ns after the sixth
  // core edge, or, with early set, a frame 0.5 ns before it is ignored first.
  int sweep_cases = 0;
  int sweep_performed = 0;
  int sweep_misses = 0;

  task automatic reset_in_transfer(input bit read, input real offset_ns, input bit early);
    logic [31:0] rx;
    logic [15:0] value;
    real request_ns;
    int pulses;
    int writes_before;
    int reads_before;
    int case_writes;
    int case_reads;
    int errors_before;
    string name;

    errors_before = errors;
    name = read ? "read" : "write";
    name = $sformatf("rst_n %0.2f ns after the %s request", offset_ns, name);
    value = 16'($urandom);
    request_ns = read ? sclk_half : sclk_half + 16.0 * 2.0 * sclk_half;
    request_ns += 7.0 * 2.0 * sclk_half;
    wait_core(4);
    @(posedge clk);
    #(1.0);
    pulses = reset_pulses;
    writes_before = write_count;
    reads_before = read_count;
    reset_delay = request_ns + offset_ns;
    reset_length = 140.0;
    -> reset_request;
    stop_on_reset = 1'b1;
    if (read) begin
      spi_frame(32, {1'b1, 7'(ID), 24'd0}, rx, 1'b0, 0);
    end else begin
      spi_frame(24, {8'd0, 1'b0, 7'(IRQ_ENABLE), value}, rx, 1'b0, 0);
    end
    stop_on_reset = 1'b0;
    wait (reset_pulses == pulses + 1);

    // the access before the reset, whole or not at all
    case_writes = writes_at_reset - writes_before;
    case_reads = reads_at_reset - reads_before;
    if (read && (case_writes != 0 || case_reads > 1 || (case_reads == 1 && last_read_addr != 7'(ID)))) begin
      fail($sformatf("%s: %0d writes and %0d reads", name, case_writes, case_reads));
    end
    if (!read && (case_reads != 0 || case_writes > 1
                  || (case_writes == 1 && (last_write_addr != 7'(IRQ_ENABLE) || last_write_data != value)))) begin
      fail($sformatf("%s: %0d writes and %0d reads", name, case_writes, case_reads));
    end
    sweep_performed += read ? case_reads : case_writes;

    // first frame after the release
    if (early) begin
      wait_spi_exit(-0.5);
      if (write_count != writes_at_reset || read_count != reads_at_reset) begin
        fail($sformatf("%s: an access after the release", name));
      end
      spi_frame(24, {8'd0, 1'b0, 7'(THRESHOLD), 16'h0F0F}, rx, 1'b0, 0);
      wait_core(8);
      if (write_count != writes_at_reset) begin
        fail($sformatf("%s: a write whose CS_n fell before the sixth core edge was performed", name));
      end
    end else begin
      wait_spi_exit(0.5);
      if (write_count != writes_at_reset || read_count != reads_at_reset) begin
        fail($sformatf("%s: an access after the release", name));
      end
    end
    if (read) begin
      check_read(THRESHOLD, 16'h0100);
    end else begin
      spi_write(THRESHOLD, value);
      if (threshold != value) begin
        fail($sformatf("%s: the first write after the release did not reach THRESHOLD", name));
      end
    end
    sweep_cases++;
    if (errors != errors_before) begin
      sweep_misses++;
      $display("- miss: %s", name);
    end
  endtask

  initial begin
    logic [15:0] data;
    logic [31:0] rx;
    logic [15:0] value;
    int previous;
    int max_cycles;
    real slowest_answer;

    // Reset values
    dop_inc = 24'hA5C3F0;
    chip_reset();
    reset_expected();
    if (spi_miso !== 1'b1) begin
      fail("MISO driven after reset");
    end
    check_all();
    for (int addr = 11; addr < 128; addr++) begin
      check_read(addr, 16'd0);
    end
    $display("reset values and unlisted addresses done");

    // Read-write registers at three SCLK rates, CS_n raised on the last falling edge
    foreach (sclk_half_list[k]) begin
      sclk_half = sclk_half_list[k];
      for (int n = 0; n < 8; n++) begin
        value = 16'($urandom);
        spi_write(IRQ_ENABLE, value, n[0]);
        expected[IRQ_ENABLE] = value & 16'h000F;
        value = 16'($urandom);
        spi_write(THRESHOLD, value, n[1]);
        expected[THRESHOLD] = value;
        value = 16'($urandom);
        spi_write(SOFT_SHIFT, value, n[0]);
        expected[SOFT_SHIFT] = value & 16'h003F;
        value = 16'($urandom);
        spi_write(DOPPLER_SHIFT, value, n[1]);
        expected[DOPPLER_SHIFT] = value & 16'h001F;
        check_read(IRQ_ENABLE, expected[IRQ_ENABLE], n[1]);
        check_read(THRESHOLD, expected[THRESHOLD], n[0]);
        check_read(SOFT_SHIFT, expected[SOFT_SHIFT], 1'b1);
        check_read(DOPPLER_SHIFT, expected[DOPPLER_SHIFT], 1'b0);
      end
    end
    sclk_half = 25.0;
    if (threshold != expected[THRESHOLD] || soft_shift != expected[SOFT_SHIFT][5:0] || dop_shift != expected[DOPPLER_SHIFT][4:0]) begin
      fail("configuration outputs differ from the registers");
    end
    $display("read-write registers done");

    // Writes to read-only and unlisted addresses change nothing
    foreach (read_only_list[k]) begin
      spi_write(read_only_list[k], 16'hFFFF);
    end
    for (int addr = 11; addr < 128; addr += 7) begin
      spi_write(addr, 16'($urandom));
    end
    check_all();
    $display("read-only registers done");

    // Doppler follows dop_inc
    dop_inc = 24'h123456;
    expected[DOPPLER] = 16'h1234;
    check_read(DOPPLER, 16'h1234);

    // Status events, write 1 to clear, lock change and interrupt
    spi_write(IRQ_ENABLE, 16'h0000);
    expected[IRQ_ENABLE] = 16'h0000;
    pulse(overflow_pulse);
    check_read(STATUS, 16'h0001);
    pulse(overrun_pulse);
    pulse(error_pulse);
    check_read(STATUS, 16'h0007);
    if (irq !== 1'b0) begin
      fail("irq without an enable");
    end
    @(negedge clk);
    lock = 1'b1;
    wait_core(2);
    check_read(STATUS, 16'h001F);
    spi_write(IRQ_ENABLE, 16'h0004);
    wait_core(2);
    if (irq !== 1'b1) begin
      fail("irq low with STATUS[2] enabled");
    end
    spi_write(STATUS, 16'h0004);
    wait_core(2);
    if (irq !== 1'b0) begin
      fail("irq high after its bit was cleared");
    end
    check_read(STATUS, 16'h001B);
    spi_write(STATUS, 16'h0009);
    check_read(STATUS, 16'h0012);
    @(negedge clk);
    lock = 1'b0;
    wait_core(2);
    check_read(STATUS, 16'h000A);
    spi_write(IRQ_ENABLE, 16'h0008);
    wait_core(2);
    if (irq !== 1'b1) begin
      fail("irq low with STATUS[3] enabled");
    end
    spi_write(STATUS, 16'h00FF);
    check_read(STATUS, 16'h0000);
    if (irq !== 1'b0) begin
      fail("irq high with STATUS clear");
    end
    spi_write(IRQ_ENABLE, 16'h0000);
    $display("status and interrupt done");

    // Event in the cycle of a write-1-to-clear: the event wins
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      collide_status = 4'(1 << bit_index);
      spi_write(STATUS, 16'h000F);
      collide_status = 4'd0;
      check_read(STATUS, 16'(1 << bit_index));
      spi_write(STATUS, 16'h000F);
      check_read(STATUS, 16'h0000);
    end
    $display("status collisions done");

    // Longest search
    max_cycles = 0;
    for (int n = 0; n < 20; n++) begin
      search_cycles = 16'(1000 + $urandom_range(0, 900));
      if (search_cycles > max_cycles) begin
        max_cycles = search_cycles;
      end
      pulse(search_done_pulse);
    end
    check_read(SEARCH_MAX, 16'(max_cycles));
    spi_write(SEARCH_MAX, 16'h1234);
    check_read(SEARCH_MAX, 16'h0000);
    search_cycles = 16'd1500;
    pulse(search_done_pulse);
    collide_cycles = 16'd1200;
    collide_search = 1'b1;
    spi_write(SEARCH_MAX, 16'h0000);
    collide_search = 1'b0;
    check_read(SEARCH_MAX, 16'd1200);
    $display("SEARCH_MAX done");

    // Dropped frames: count, clear, collision and saturation
    repeat (5) pulse(dropped_pulse);
    check_read(FRAMES_DROPPED, 16'd5);
    collide_dropped = 1'b1;
    spi_write(FRAMES_DROPPED, 16'h0000);
    collide_dropped = 1'b0;
    check_read(FRAMES_DROPPED, 16'd1);
    spi_write(FRAMES_DROPPED, 16'h0000);
    check_read(FRAMES_DROPPED, 16'd0);
    @(negedge clk);
    dropped_pulse = 1'b1;
    repeat (65540) @(negedge clk);
    dropped_pulse = 1'b0;
    check_read(FRAMES_DROPPED, 16'hFFFF);
    spi_write(FRAMES_DROPPED, 16'h0000);
    check_read(FRAMES_DROPPED, 16'd0);
    $display("FRAMES_DROPPED done");

    // Decided symbols, counted by the detector
    symbol_count = 16'hBEEF;
    check_read(SYMBOLS, 16'hBEEF);
    symbol_count = 16'h0003;
    check_read(SYMBOLS, 16'h0003);
    $display("SYMBOLS done");

    // Soft resets: 16 core cycles each, CONTROL reads 0
    measure_soft_reset(16'h0001);
    measure_soft_reset(16'h0002);
    measure_soft_reset(16'h0003);
    measure_soft_reset(16'h0000);
    check_read(CONTROL, 16'h0000);
    $display("CONTROL done");

    // Back-to-back frames, CS_n high for 50 ns between them
    sclk_half = 25.0;
    for (int n = 0; n < 32; n++) begin
      value = 16'($urandom);
      spi_write(THRESHOLD, value, 1'b1);
      check_read(THRESHOLD, value, 1'b1);
      expected[THRESHOLD] = value;
    end
    $display("back-to-back frames done");

    // Incomplete frames have no effect
    for (int cut = 1; cut < 24; cut++) begin
      previous = write_count;
      spi_frame(24, {8'd0, 1'b0, 7'(THRESHOLD), 16'(~expected[THRESHOLD])}, rx, cut[0], cut);
      wait_core(8);
      if (write_count != previous) begin
        fail($sformatf("write frame cut after %0d clocks was performed", cut));
      end
    end
    for (int cut = 1; cut < 8; cut++) begin
      previous = read_count;
      spi_frame(32, {1'b1, 7'(THRESHOLD), 24'd0}, rx, 1'b0, cut);
      wait_core(8);
      if (read_count != previous) begin
        fail($sformatf("read frame cut after %0d clocks was performed", cut));
      end
    end
    check_read(THRESHOLD, expected[THRESHOLD]);
    $display("incomplete frames done");

    // Extra clocks after a complete frame give no second access
    previous = write_count;
    spi_frame(100, {1'b0, 7'(THRESHOLD), 16'h2468, 40'd0}, rx, 1'b0, 0);
    wait_core(8);
    expected[THRESHOLD] = 16'h2468;
    if (write_count != previous + 1) begin
      fail("long write frame not performed exactly once");
    end
    check_read(THRESHOLD, 16'h2468);

    // Slow core clock: a read returns its register, or 0 once the core is too
    // slow to answer within the turnaround byte, and never the previous read
    spi_write(THRESHOLD, 16'h5A5A);
    spi_write(SOFT_SHIFT, 16'h0021);
    expected[THRESHOLD] = 16'h5A5A;
    expected[SOFT_SHIFT] = 16'h0021;
    slowest_answer = 0.0;
    for (real period = 40.0; period < 130.0; period += 0.7) begin
      core_half = period / 2.0;
      for (int k = 0; k < 2; k++) begin
        spi_read(k[0] ? SOFT_SHIFT : THRESHOLD, data);
        if (data == expected[k[0] ? SOFT_SHIFT : THRESHOLD]) begin
          slowest_answer = period;
        end else if (data != 16'd0) begin
          fail($sformatf("core period %0.1f ns: read %04h", period, data));
        end
      end
    end
    core_half = 4.255;
    wait_core(4);
    $display("slowest core clock that answers a 20 MHz read: %0.1f ns", slowest_answer);

    // Chip reset in the middle of a frame: the frame is lost and the access
    // after the reset works
    reset_delay = 500.0;
    reset_length = 140.0;
    -> reset_request;
    spi_frame(24, {8'd0, 1'b0, 7'(THRESHOLD), 16'h1111}, rx, 1'b0, 0);
    reset_expected();
    wait_core(4);
    check_read(THRESHOLD, 16'h0100);

    // A frame in progress when rst_n rises is ignored, whatever its alignment
    for (int start = 0; start < 24; start++) begin
      frame_across_release(start);
    end
    check_read(IRQ_ENABLE, 16'h0000);
    check_read(ID, 16'hD3ED);

    // A frame that starts before the reset recovery time is ignored
    rst_n = 1'b0;
    #(140.0);
    rst_n = 1'b1;
    #(30.0);
    spi_frame(24, {8'd0, 1'b0, 7'(THRESHOLD), 16'h0F0F}, rx, 1'b0, 0);
    check_read(THRESHOLD, 16'h0100);

    // First frame at the reset recovery time, 60 ns after the reset ends
    rst_n = 1'b0;
    #(140.0);
    rst_n = 1'b1;
    #(60.0);
    spi_write(THRESHOLD, 16'h0F0F);
    check_read(THRESHOLD, 16'h0F0F);
    $display("resets done");

    // rst_n in every quarter core cycle of a write transfer, from two core
    // cycles before its request to eight after, and of a read transfer up to
    // the SCLK edge that loads the read data onto MISO and half a period on
    for (int step = -8; step <= 32; step++) begin
      reset_in_transfer(1'b0, real'(step) * core_half / 2.0, step[0]);
    end
    $display("reset sweep, write transfer: %0d cases, %0d writes performed before the reset, %0d misses",
             sweep_cases, sweep_performed, sweep_misses);
    sweep_cases = 0;
    sweep_performed = 0;
    sweep_misses = 0;
    for (int step = -8; step <= 211; step++) begin
      reset_in_transfer(1'b1, real'(step) * core_half / 2.0, step[0]);
    end
    $display("reset sweep, read transfer: %0d cases, %0d reads performed before the reset, %0d misses",
             sweep_cases, sweep_performed, sweep_misses);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
