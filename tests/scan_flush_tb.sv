// Scan flush of every chain of a netlist written from the chip database
// With +sdf=FILE the cell and wire delays of that file are annotated, so that
// a netlist with its clock tree shifts as timed; without it the shift runs
// with zero delays, which suits a netlist without a clock tree.
`timescale 1ns / 1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 1024;
  localparam real SHIFT_PERIOD = 40.0;

  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         spi_miso;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_sop;
  wire         irq;
  wire         lock;

  duckweed_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_clk   (1'b0),
    .adc_data  (12'd0),
    .adc_frame (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sop   (out_sop),
    .irq       (irq),
    .lock      (lock)
  );

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  logic [MAX_LENGTH-1:0] pattern [CHAINS];
  int errors;

  initial clk_core = 1'b0;
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  // One shift: scan_out is read and scan_in changes 30 ns after the rising
  // edge, 10 ns after the falling one. A chain that begins with falling-edge
  // cells then takes each bit at the next falling edge, and one that begins
  // with rising-edge cells at the next rising edge, so that the shift delay is
  // the number of cells either way. Changed at the falling edge itself, the
  // bit raced the first cell of such a chain.
  localparam real STROBE = 30.0;
  task automatic shift(input logic [7:0] data, output logic [7:0] observed);
    @(posedge clk_core);
    #(STROBE);
    observed = scan_out;
    scan_in = data;
  endtask

  initial begin
    logic [7:0] observed;
    int cycle;
    string plusarg;
    string sdf_file;
    int value;
    errors = 0;
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
    for (int chain = 0; chain < CHAINS; chain++) begin
      plusarg = $sformatf("length%0d=%%d", chain);
      value = -1;
      if (!$value$plusargs(plusarg, value)) begin
        $display("ERROR no +length%0d given", chain);
        errors++;
      end
      expected_length[chain] = value;
      measured_length[chain] = -1;
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'd0;
    rst_n = 1'b1;

    // flush zeros, then a single one: its arrival gives each chain's length
    for (cycle = 0; cycle < MAX_LENGTH + 8; cycle++) shift(8'h00, observed);
    shift(8'hFF, observed);
    for (cycle = 1; cycle <= MAX_LENGTH + 8; cycle++) begin
      shift(8'h00, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (observed[chain] === 1'b1 && measured_length[chain] < 0) measured_length[chain] = cycle;
        if (observed[chain] !== 1'b0 && observed[chain] !== 1'b1) begin
          // reported once a chain
          if (measured_length[chain] != -2) $display("ERROR chain %0d: scan_out unknown after %0d shifts", chain, cycle);
          errors++;
          measured_length[chain] = -2;
        end
      end
    end

    // a random pattern through every chain at once
    for (cycle = 0; cycle < MAX_LENGTH + 8; cycle++) begin
      logic [7:0] data;
      for (int chain = 0; chain < CHAINS; chain++) data[chain] = pattern[chain][cycle % MAX_LENGTH];
      shift(data, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] > 0 && cycle >= measured_length[chain]) begin
          if (observed[chain] !== pattern[chain][(cycle - measured_length[chain]) % MAX_LENGTH]) begin
            if (errors < 20) $display("ERROR chain %0d: bit %0d came out as %b", chain, cycle - measured_length[chain], observed[chain]);
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d cycles, expected %0d", chain, measured_length[chain], expected_length[chain]);
      if (measured_length[chain] != expected_length[chain]) begin
        $display("ERROR chain %0d: length %0d, expected %0d", chain, measured_length[chain], expected_length[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
