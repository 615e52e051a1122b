// Eight SRAM banks behind a 64-bit crossbar that every reading requester
// reaches with the same read latency. A request in a requester's R0 register is
// copied into the spine register S1 of its bank column, selected into the
// bank's B2 register and returned from the bank's D4 register through an 8:1
// select, steered by a delayed copy of the read's bank. Only W and S write, so
// only they have write registers in S1, and only S and the lanes read, so only
// they have a return select. The access rule gives each cycle of each bank to
// one requester, so the selects need no arbitration.
module bank_array
  import duckweed_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  output logic [2:0]                          slot_cycle,
  input  logic [NUM_REQ-1:0]                  req_valid,
  input  logic [NUM_WRITERS-1:0]              req_write,
  input  logic [NUM_REQ-1:0][2:0]             req_bank,
  input  logic [NUM_REQ-1:0][8:0]             req_addr,
  input  logic [NUM_WRITERS-1:0][63:0]        req_wdata,
  input  logic [NUM_WRITERS-1:0][1:0]         req_wmask,
  output logic [NUM_REQ-1:FIRST_READER][63:0] rdata,
  output logic [NUM_REQ-1:FIRST_READER]       rdata_valid
);

  // Column 0 (west) holds banks 0, 2, 4, 6 and column 1 (east) banks 1, 3, 5, 7.
  localparam int NUM_COLUMNS = 2;
  localparam int NUM_ROWS = NUM_BANKS / NUM_COLUMNS;

  logic [NUM_COLUMNS-1:0][NUM_REQ-1:0][NUM_ROWS-1:0] s1_row_select;
  logic [NUM_COLUMNS-1:0][NUM_REQ-1:0][8:0]          s1_addr;
  logic [NUM_COLUMNS-1:0][NUM_WRITERS-1:0]           s1_write;
  logic [NUM_COLUMNS-1:0][NUM_WRITERS-1:0][63:0]     s1_wdata;
  logic [NUM_COLUMNS-1:0][NUM_WRITERS-1:0][1:0]      s1_wmask;
  logic [NUM_BANKS-1:0][63:0]                        d4_data;
  logic [NUM_REQ-1:FIRST_READER]                     read_r0;

  // access-rule counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 3'd0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  // S1 spine registers
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    for (genvar requester = 0; requester < NUM_REQ; requester++) begin : g_spine
      logic targets_column;

      assign targets_column = req_valid[requester] && (req_bank[requester][0] == column[0]);

      // The row is held one-hot, so the bank select after S1 is a single AND.
      for (genvar row = 0; row < NUM_ROWS; row++) begin : g_row
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            s1_row_select[column][requester][row] <= 1'b0;
          end else begin
            s1_row_select[column][requester][row] <= targets_column && (req_bank[requester][2:1] == row[1:0]);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          s1_addr[column][requester] <= '0;
        end else if (targets_column) begin
          s1_addr[column][requester] <= req_addr[requester];
        end
      end

      if (requester < NUM_WRITERS) begin : g_write
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            s1_write[column][requester] <= 1'b0;
          end else if (targets_column) begin
            s1_write[column][requester] <= req_write[requester];
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            s1_wdata[column][requester] <= '0;
            s1_wmask[column][requester] <= '0;
          end else if (targets_column && req_write[requester]) begin
            s1_wdata[column][requester] <= req_wdata[requester];
            s1_wmask[column][requester] <= req_wmask[requester];
          end
        end
      end
    end
  end

  // per-bank request select and bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    localparam int COLUMN = bank % NUM_COLUMNS;
    localparam int ROW = bank / NUM_COLUMNS;

    logic [NUM_REQ-1:0] hit;
    logic               request_valid;
    logic               request_write;
    logic [8:0]         request_addr;
    logic [63:0]        request_wdata;
    logic [1:0]         request_wmask;

    for (genvar requester = 0; requester < NUM_REQ; requester++) begin : g_hit
      assign hit[requester] = s1_row_select[COLUMN][requester][ROW];
    end

    // one-hot AND-OR selects; the access rule leaves at most one hit
    always_comb begin
      request_addr = '0;
      for (int requester = 0; requester < NUM_REQ; requester++) begin
        request_addr = request_addr | ({9{hit[requester]}} & s1_addr[COLUMN][requester]);
      end
    end

    always_comb begin
      request_write = 1'b0;
      request_wdata = '0;
      request_wmask = '0;
      for (int writer = 0; writer < NUM_WRITERS; writer++) begin
        request_write = request_write | (hit[writer] & s1_write[COLUMN][writer]);
        request_wdata = request_wdata | ({64{hit[writer]}} & s1_wdata[COLUMN][writer]);
        request_wmask = request_wmask | ({2{hit[writer]}} & s1_wmask[COLUMN][writer]);
      end
    end

    assign request_valid = |hit;

    bank_wrapper u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid),
      .request_write (request_write),
      .request_addr  (request_addr),
      .request_wdata (request_wdata),
      .request_wmask (request_wmask),
      .read_data     (d4_data[bank])
    );
  end

  // reads at R0
  for (genvar requester = FIRST_READER; requester < NUM_REQ; requester++) begin : g_read
    if (requester < NUM_WRITERS) begin : g_read_write
      assign read_r0[requester] = req_valid[requester] & ~req_write[requester];
    end else begin : g_read_only
      assign read_r0[requester] = req_valid[requester];
    end
  end

  // per-reader return select
  for (genvar requester = FIRST_READER; requester < NUM_REQ; requester++) begin : g_return
    logic                 read_s1;
    logic                 read_b2;
    logic                 read_macro;
    logic [2:0]           bank_s1;
    logic [2:0]           bank_b2;
    logic [2:0]           bank_macro;
    logic [NUM_BANKS-1:0] select_d4;
    logic [63:0]          return_data;

    // read's bank, delayed to the cycle its word is in D4
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_s1 <= 1'b0;
        read_b2 <= 1'b0;
        read_macro <= 1'b0;
        bank_s1 <= '0;
        bank_b2 <= '0;
        bank_macro <= '0;
        select_d4 <= '0;
      end else begin
        read_s1 <= read_r0[requester];
        read_b2 <= read_s1;
        read_macro <= read_b2;
        bank_s1 <= req_bank[requester];
        bank_b2 <= bank_s1;
        bank_macro <= bank_b2;
        select_d4 <= {{(NUM_BANKS - 1){1'b0}}, read_macro} << bank_macro;
      end
    end

    always_comb begin
      return_data = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        return_data = return_data | ({64{select_d4[bank]}} & d4_data[bank]);
      end
    end

    assign rdata[requester] = return_data;

    assign rdata_valid[requester] = |select_d4;
  end

  // access rule and latency checks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_check
    logic [NUM_REQ-1:0] bank_requests;

    for (genvar requester = 0; requester < NUM_REQ; requester++) begin : g_request
      assign bank_requests[requester] = req_valid[requester] && (req_bank[requester] == bank[2:0]);
    end

    one_request_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      (bank_requests & (bank_requests - 1'b1)) == '0);
  end

  for (genvar requester = 0; requester < NUM_REQ; requester++) begin : g_requester_check
    logic [2:0] rule_phase;

    assign rule_phase = req_bank[requester] + slot_cycle;

    if (requester == REQ_W) begin : g_writer
      writer_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        !req_valid[requester] || (rule_phase == 3'd0));
    end else begin : g_owner
      owner_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        !req_valid[requester] || (rule_phase != 3'd0));
    end

    if (requester >= REQ_L0) begin : g_lane
      lane_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        !req_valid[requester] || (((int'(rule_phase) - 1) % N_LANES) == (requester - REQ_L0)));
    end

    if (requester < FIRST_READER) begin : g_write_only
      write_only: assert property (@(posedge clk) disable iff (!rst_n)
        !req_valid[requester] || req_write[requester]);
    end else begin : g_reader
      read_latency: assert property (@(posedge clk) disable iff (!rst_n)
        rdata_valid[requester] == $past(read_r0[requester], BANK_LATENCY - 1));
    end
  end

endmodule
