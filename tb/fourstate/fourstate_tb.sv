// Four-state check: the control outputs are 0 or 1 after reset from an unknown start
`timescale 1ns / 1ps
module fourstate_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real ADC_PERIOD_NS = 31.25;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_CS_HIGH_NS = 50.0;
  localparam real SPI_RECOVERY_NS = 60.0;
  localparam real RESET_LENGTH_NS = 140.0;

  // Every input is unknown until the board drives it, as at power-up
  localparam real POWER_UP_NS = 1.0;

  // Functional run: outputs checked from cycle 0, the cycle in which rst_n
  // rises, to the end of the run
  localparam int FUNC_FROM_CYCLE = 0;
  localparam int FUNC_CYCLES = 800;

  // Shift run: the registers without reset shift out unknown bits until the
  // chains have been loaded from scan_in, so scan_out is checked from the
  // shift cycle equal to the longest chain's length in cells, given as
  // +chain_length=N (0 for the RTL, which has no chains), for 169 cycles
  localparam int SHIFT_CHECKED_CYCLES = 169;
  localparam real SHIFT_STROBE_NS = 30.0;
  int shift_from_cycle;
  int shift_cycles;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [15:0] ID_VALUE = 16'hD3ED;

  // chip ports, unknown until POWER_UP_NS
  logic clk_core;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic adc_clk;
  logic [11:0] adc_data;
  logic adc_frame;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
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

  // Enable of the MISO pad: the pad cell drives c2p while c2p_en is 1 and is
  // in high impedance while it is 0, so Z on spi_miso is correct only then
  wire miso_enable = dut.u_pad_spi_miso.c2p_en;

  string mode;
  real period_ns;
  bit in_reset = 1'b1;
  int cycle = 0;
  int errors = 0;

  // checked outputs by mode
  localparam int FUNC_OUTPUTS = 7;
  localparam int SHIFT_OUTPUTS = 8;
  localparam int OUTPUTS_MAX = 8;
  string output_name [OUTPUTS_MAX];
  int output_count;
  int last_unknown [OUTPUTS_MAX];
  bit ever_unknown [OUTPUTS_MAX];
  bit unknown_after_reset [OUTPUTS_MAX];
  int first_cycle;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // one sample of every checked output
  task automatic sample();
    logic [OUTPUTS_MAX-1:0] good;
    logic [OUTPUTS_MAX-1:0] value;
    good = '1;
    value = 'x;
    if (mode == "func") begin
      value[0] = out_clk;
      value[1] = out_valid;
      value[2] = out_sop;
      value[3] = irq;
      value[4] = lock;
      value[5] = miso_enable;
      value[6] = spi_miso;
      for (int index = 0; index < 6; index++) good[index] = known(value[index]);
      good[6] = known(spi_miso) || (spi_miso === 1'bz && miso_enable === 1'b0);
    end else begin
      value = scan_out;
      for (int index = 0; index < 8; index++) good[index] = known(value[index]);
    end
    for (int index = 0; index < output_count; index++) begin
      if (!good[index]) begin
        ever_unknown[index] = 1'b1;
        unknown_after_reset[index] = !in_reset;
        last_unknown[index] = cycle;
        if (!in_reset && cycle >= first_cycle) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR %s is %b at cycle %0d (%0.3f ns)", output_name[index], value[index], cycle, $realtime);
          end
        end
      end
    end
  endtask

  // clocks
  initial begin : core_clock
    clk_core = 1'bx;
    #(POWER_UP_NS);
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : adc_clock
    adc_clk = 1'bx;
    #(POWER_UP_NS);
    adc_clk = 1'b0;
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  // Cycle n begins with the n-th rising edge of clk_core after rst_n rises;
  // cycle 0 is the one in which it rises. In reset, cycles count from rst_n
  // falling.
  always @(posedge clk_core) begin
    cycle++;
  end

  // functional outputs sampled in the middle of each core cycle
  always @(negedge clk_core) begin
    if (mode == "func") sample();
  end

  // scan_out sampled and scan_in changed as in the scan flush
  logic [31:0] pattern_state = 32'h1234_5678;
  always @(posedge clk_core) begin
    if (mode == "shift") begin
      #(SHIFT_STROBE_NS);
      sample();
      for (int chain = 0; chain < 8; chain++) begin
        pattern_state = pattern_state ^ (pattern_state << 13);
        pattern_state = pattern_state ^ (pattern_state >> 17);
        pattern_state = pattern_state ^ (pattern_state << 5);
        scan_in[chain] = pattern_state[0];
      end
    end
  end

  // SPI master, mode 0
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] write_data, output logic [15:0] read_data);
    logic [31:0] out_bits;
    int clocks;
    clocks = command[7] ? 32 : 24;
    out_bits = {command, write_data, 8'h00};
    read_data = '0;
    spi_mosi = out_bits[31];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int bit_index = 0; bit_index < clocks; bit_index++) begin
      if (bit_index >= 16) read_data = {read_data[14:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (bit_index < 31) spi_mosi = out_bits[30 - bit_index];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_CS_HIGH_NS);
  endtask

  initial begin : main
    logic [15:0] value;

    mode = "func";
    void'($value$plusargs("mode=%s", mode));
    if (mode == "func") begin
      period_ns = CORE_PERIOD_NS;
      output_count = FUNC_OUTPUTS;
      output_name[0] = "out_clk";
      output_name[1] = "out_valid";
      output_name[2] = "out_sop";
      output_name[3] = "irq";
      output_name[4] = "lock";
      output_name[5] = "spi_miso pad enable";
      output_name[6] = "spi_miso";
      first_cycle = FUNC_FROM_CYCLE;
    end else if (mode == "shift") begin
      period_ns = SHIFT_PERIOD_NS;
      output_count = SHIFT_OUTPUTS;
      for (int chain = 0; chain < 8; chain++) output_name[chain] = $sformatf("scan_out[%0d]", chain);
      if (!$value$plusargs("chain_length=%d", shift_from_cycle) || shift_from_cycle < 0) begin
        $display("ERROR shift mode needs +chain_length=N, the longest chain's length in cells");
        $display("FOURSTATE FAIL");
        $finish;
      end
      shift_cycles = shift_from_cycle + SHIFT_CHECKED_CYCLES;
      first_cycle = shift_from_cycle;
    end else begin
      $display("ERROR unknown mode %s", mode);
      $display("FOURSTATE FAIL");
      $finish;
    end

    // power-up: unknown inputs, then the board holds rst_n low
    #(POWER_UP_NS);
    rst_n = 1'b0;
    test_mode = (mode == "shift");
    scan_en = (mode == "shift");
    scan_in = 8'd0;
    adc_data = 12'd0;
    adc_frame = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cycle = 0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    in_reset = 1'b0;
    cycle = 0;
    $display("mode %s, clk_core %0.2f ns, rst_n low from %0.3f to %0.3f ns, checked from cycle %0d to %0d",
             mode, period_ns, POWER_UP_NS, $realtime, first_cycle, mode == "func" ? FUNC_CYCLES : shift_cycles);

    if (mode == "func") begin
      // Every interrupt source enabled, so that an unknown status bit would
      // reach irq, then the ID and STATUS read back
      #(SPI_RECOVERY_NS);
      spi_frame({1'b0, REG_IRQ_ENABLE}, 16'h000F, value);
      spi_frame({1'b1, REG_ID}, 16'h0000, value);
      if (value !== ID_VALUE) begin
        $display("ERROR ID reads %h, expected %h", value, ID_VALUE);
        errors++;
      end
      spi_frame({1'b1, REG_STATUS}, 16'h0000, value);
      $display("STATUS reads %h", value);
      wait (cycle >= FUNC_CYCLES);
      #(period_ns * 0.75);
    end else begin
      wait (cycle >= shift_cycles);
      #(SHIFT_STROBE_NS + 1.0);
    end

    // the cycle from which each output stayed known; during reset counted
    // from rst_n falling
    for (int index = 0; index < output_count; index++) begin
      if (!ever_unknown[index]) begin
        $display("known: %s at every sample", output_name[index]);
      end else if (!unknown_after_reset[index]) begin
        $display("known: %s from reset cycle %0d", output_name[index], last_unknown[index] + 1);
      end else begin
        $display("known: %s from cycle %0d", output_name[index], last_unknown[index] + 1);
      end
    end
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
