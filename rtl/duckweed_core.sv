// Duckweed-DEMOD core: the units between the pads.
// Samples flow from the ADC interface through the dechirp into the banks; the
// detector's sequencer runs the search and the path lanes over each block and
// turns their results into soft decisions for the output interface.
module duckweed_core
  import duckweed_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  input  logic        adc_frame,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic        irq,
  output logic        lock
);

  // clocks and resets
  logic clk;
  logic adc_clk_int;
  logic spi_clk;
  logic out_clk_int;
  logic core_rst_n;
  logic sys_rst_n;
  logic adc_rst_n;
  logic adc_rd_rst_n;
  logic out_rst_n;
  logic core_soft_reset_req;
  logic adc_soft_reset_req;

  clk_rst u_clk_rst (
    .clk_core            (clk_core),
    .adc_clk             (adc_clk),
    .spi_sclk            (spi_sclk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .clk                 (clk),
    .adc_clk_out         (adc_clk_int),
    .spi_clk             (spi_clk),
    .out_clk_int         (out_clk_int),
    .out_clk_fwd         (out_clk),
    .core_rst_n          (core_rst_n),
    .sys_rst_n           (sys_rst_n),
    .adc_rst_n           (adc_rst_n),
    .adc_rd_rst_n        (adc_rd_rst_n),
    .out_rst_n           (out_rst_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // register access from SPI
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  spi_target u_spi_target (
    .spi_clk   (spi_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .clk       (clk),
    .sys_rst_n (sys_rst_n),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ADC capture and FIFO
  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        adc_overflow;
  logic        adc_frame_error;
  logic        adc_frame_dropped;

  adc_if u_adc_if (
    .adc_clk        (adc_clk_int),
    .adc_rst_n      (adc_rst_n),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .clk            (clk),
    .rst_n          (adc_rd_rst_n),
    .sink_ready     (core_rst_n),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .overflow       (adc_overflow),
    .frame_error    (adc_frame_error),
    .frame_dropped  (adc_frame_dropped)
  );

  // bank requester ports
  logic [NUM_REQ-1:0]                  req_valid;
  logic [NUM_WRITERS-1:0]              req_write;
  logic [NUM_REQ-1:0][2:0]             req_bank;
  logic [NUM_REQ-1:0][8:0]             req_addr;
  logic [NUM_WRITERS-1:0][63:0]        req_wdata;
  logic [NUM_WRITERS-1:0][1:0]         req_wmask;
  logic [NUM_REQ-1:FIRST_READER][63:0] rdata;
  logic [NUM_REQ-1:FIRST_READER]       rdata_valid;
  logic [2:0]                          slot_cycle;

  bank_array u_bank_array (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slot_cycle  (slot_cycle),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wmask   (req_wmask),
    .rdata       (rdata),
    .rdata_valid (rdata_valid)
  );

  // configuration and status
  logic [15:0] threshold;
  logic [5:0]  soft_shift;
  logic [4:0]  dop_shift;
  logic        search_done;
  logic [15:0] search_cycles;
  logic        overrun;
  logic [23:0] dop_inc;
  logic [15:0] symbol_count;

  regfile u_regfile (
    .clk                 (clk),
    .rst_n               (sys_rst_n),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .adc_overflow        (adc_overflow),
    .pipeline_overrun    (overrun),
    .frame_error         (adc_frame_error),
    .frame_dropped       (adc_frame_dropped),
    .lock                (lock),
    .search_done         (search_done),
    .search_cycles       (search_cycles),
    .dop_inc             (dop_inc),
    .symbol_count        (symbol_count),
    .threshold           (threshold),
    .soft_shift          (soft_shift),
    .dop_shift           (dop_shift),
    .core_soft_reset_req (core_soft_reset_req),
    .adc_soft_reset_req  (adc_soft_reset_req),
    .irq                 (irq)
  );

  // unit clock gates
  logic dechirp_busy;
  logic dechirp_clk_enable;
  logic dechirp_clk;

  logic search_start;
  logic search_busy;
  logic search_clk_enable;
  logic search_clk;

  logic detector_busy;
  logic detector_clk_enable;
  logic detector_clk;

  logic [N_LANES-1:0] lane_busy;
  logic               lane_start;
  logic [N_LANES-1:0] lane_clk_enable;
  logic [N_LANES-1:0] lane_clk;

  logic               block_done;
  logic               corr_valid;
  logic [7:0]         corr_drop;
  logic               corr_repeat;
  logic [N_LANES-1:0] lane_done;

  assign dechirp_clk_enable = sample_valid | corr_valid | dechirp_busy;
  assign search_clk_enable = search_start | search_busy;
  assign detector_clk_enable = detector_busy | block_done | search_done | (|lane_done);

  clock_gate u_cg_dechirp (
    .clk_in      (clk),
    .enable      (dechirp_clk_enable),
    .test_enable (scan_en),
    .clk_out     (dechirp_clk)
  );

  clock_gate u_cg_search (
    .clk_in      (clk),
    .enable      (search_clk_enable),
    .test_enable (scan_en),
    .clk_out     (search_clk)
  );

  clock_gate u_cg_detector (
    .clk_in      (clk),
    .enable      (detector_clk_enable),
    .test_enable (scan_en),
    .clk_out     (detector_clk)
  );

  // input writer
  logic [1:0]  block_slot;
  logic [1:0]  block_corr;

  dechirp u_dechirp (
    .clk            (dechirp_clk),
    .rst_n          (core_rst_n),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .corr_valid     (corr_valid),
    .corr_drop      (corr_drop),
    .corr_repeat    (corr_repeat),
    .dop_inc        (dop_inc),
    .busy           (dechirp_busy),
    .block_done     (block_done),
    .block_slot     (block_slot),
    .block_corr     (block_corr),
    .slot_cycle     (slot_cycle),
    .req_valid      (req_valid[REQ_W]),
    .req_write      (req_write[REQ_W]),
    .req_bank       (req_bank[REQ_W]),
    .req_addr       (req_addr[REQ_W]),
    .req_wdata      (req_wdata[REQ_W]),
    .req_wmask      (req_wmask[REQ_W])
  );

  // search
  logic [2:0]                search_channel;
  logic [1:0]                search_slot;
  logic                      search_acquire;
  logic [N_LANES-1:0]        pick_valid;
  logic [N_LANES-1:0][7:0]   pick_bin;
  logic [N_LANES-1:0][16:0]  pick_mag;

  search u_search (
    .clk         (search_clk),
    .rst_n       (core_rst_n),
    .start       (search_start),
    .channel     (search_channel),
    .slot        (search_slot),
    .acquire     (search_acquire),
    .threshold   (threshold),
    .busy        (search_busy),
    .done        (search_done),
    .cycles      (search_cycles),
    .pick_valid  (pick_valid),
    .pick_bin    (pick_bin),
    .pick_mag    (pick_mag),
    .slot_cycle  (slot_cycle),
    .req_valid   (req_valid[REQ_S]),
    .req_write   (req_write[REQ_S]),
    .req_bank    (req_bank[REQ_S]),
    .req_addr    (req_addr[REQ_S]),
    .req_wdata   (req_wdata[REQ_S]),
    .req_wmask   (req_wmask[REQ_S]),
    .rdata       (rdata[REQ_S]),
    .rdata_valid (rdata_valid[REQ_S])
  );

  // path lanes
  logic [2:0]               lane_channel;
  logic [1:0]               lane_slot_prev;
  logic [1:0]               lane_slot_cur;
  logic [N_LANES-1:0]       lane_valid;
  logic [N_LANES-1:0][7:0]  lane_delay;
  logic [1:0]               lane_corr;
  logic [N_LANES-1:0]       lane_out_valid;
  logic [N_LANES-1:0][15:0] lane_y_i;
  logic [N_LANES-1:0][15:0] lane_y_q;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    assign lane_clk_enable[lane] = lane_start | lane_busy[lane];

    clock_gate u_cg_lane (
      .clk_in      (clk),
      .enable      (lane_clk_enable[lane]),
      .test_enable (scan_en),
      .clk_out     (lane_clk[lane])
    );

    path_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (lane_clk[lane]),
      .rst_n       (core_rst_n),
      .start       (lane_start),
      .channel     (lane_channel),
      .slot_prev   (lane_slot_prev),
      .slot_cur    (lane_slot_cur),
      .valid       (lane_valid[lane]),
      .delay       (lane_delay[lane]),
      .corr        (lane_corr),
      .busy        (lane_busy[lane]),
      .done        (lane_done[lane]),
      .out_valid   (lane_out_valid[lane]),
      .y_i         (lane_y_i[lane]),
      .y_q         (lane_y_q[lane]),
      .slot_cycle  (slot_cycle),
      .req_valid   (req_valid[REQ_L0 + lane]),
      .req_bank    (req_bank[REQ_L0 + lane]),
      .req_addr    (req_addr[REQ_L0 + lane]),
      .rdata       (rdata[REQ_L0 + lane]),
      .rdata_valid (rdata_valid[REQ_L0 + lane])
    );
  end

  // detector and block sequencer
  logic       decision_valid;
  logic [7:0] soft_i;
  logic [7:0] soft_q;

  detector u_detector (
    .clk             (detector_clk),
    .rst_n           (core_rst_n),
    .block_done      (block_done),
    .block_slot      (block_slot),
    .block_corr      (block_corr),
    .search_start    (search_start),
    .search_channel  (search_channel),
    .search_slot     (search_slot),
    .search_acquire  (search_acquire),
    .search_done     (search_done),
    .pick_valid      (pick_valid),
    .pick_bin        (pick_bin),
    .pick_mag        (pick_mag),
    .lane_start      (lane_start),
    .lane_channel    (lane_channel),
    .lane_slot_prev  (lane_slot_prev),
    .lane_slot_cur   (lane_slot_cur),
    .lane_valid      (lane_valid),
    .lane_delay      (lane_delay),
    .lane_corr       (lane_corr),
    .lane_done       (lane_done),
    .lane_out_valid  (lane_out_valid),
    .lane_y_i        (lane_y_i),
    .lane_y_q        (lane_y_q),
    .corr_valid      (corr_valid),
    .corr_drop       (corr_drop),
    .corr_repeat     (corr_repeat),
    .dop_inc         (dop_inc),
    .decision_valid  (decision_valid),
    .soft_i          (soft_i),
    .soft_q          (soft_q),
    .lock            (lock),
    .overrun         (overrun),
    .busy            (detector_busy),
    .symbol_count    (symbol_count),
    .soft_shift      (soft_shift),
    .dop_shift       (dop_shift)
  );

  // output bus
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

endmodule
