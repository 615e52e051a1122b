// Differential combining of the lane outputs with their references. After the
// lanes of a channel finish, each lane whose output and reference are both
// valid adds y conj(r) to the 38-bit sums, through one 16 x 16 multiplier
// used four times per lane; then the lane outputs become the references. The
// quadrant of each lane's own y conj(r) is kept for this block and the one
// before, for the symbol alignment check. At the end of a tracking block the
// sums give the soft decisions.
module detector_combiner
  import duckweed_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           combine_start,
  input  logic [2:0]                     combine_channel,
  input  logic [N_LANES-1:0]             lane_out_valid,
  input  logic [N_LANES-1:0][15:0]       lane_y_i,
  input  logic [N_LANES-1:0][15:0]       lane_y_q,
  output logic                           combine_done,

  input  logic [2:0]                     reference_clear_channel,
  input  logic [N_LANES-1:0]             reference_clear,
  input  logic                           clear_tracking,

  input  logic                           block_start,
  input  logic                           block_end,
  input  logic                           end_track,
  input  logic [5:0]                     soft_shift,
  output logic signed [37:0]             sum_i,
  output logic signed [37:0]             sum_q,
  output logic                           contributed,
  output logic [7:0][N_LANES-1:0][1:0]   quadrant,
  output logic [7:0][N_LANES-1:0]        quadrant_valid,
  output logic [7:0][N_LANES-1:0][1:0]   previous_quadrant,
  output logic [7:0][N_LANES-1:0]        previous_quadrant_valid,

  output logic                           decision_valid,
  output logic [7:0]                     soft_i,
  output logic [7:0]                     soft_q,
  output logic [15:0]                    symbol_count
);

  localparam int OPERATIONS = 4 * N_LANES;
  localparam int STEP_WIDTH = $clog2(OPERATIONS + 4);
  localparam int LANE_WIDTH = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  // references
  logic [N_LANES-1:0] reference_valid [8];
  logic [15:0]        reference_i [8][N_LANES];
  logic [15:0]        reference_q [8][N_LANES];

  // operation sequence: per lane yI rI, yQ rQ (into zI), yQ rI, -yI rQ (into zQ)
  logic                   active;
  logic [2:0]             channel;
  logic [STEP_WIDTH-1:0]  step;
  logic                   issue;
  logic                   write_references;
  logic                   step_last;
  logic [LANE_WIDTH-1:0]  issue_lane;
  logic [1:0]             issue_term;
  logic                   issue_valid;

  assign issue = active && (32'(step) < OPERATIONS);
  assign write_references = active && (32'(step) == OPERATIONS);
  assign step_last = active && (32'(step) == OPERATIONS + 3);
  assign issue_lane = LANE_WIDTH'(step >> 2);
  assign issue_term = step[1:0];
  assign issue_valid = issue && lane_out_valid[issue_lane] && reference_valid[channel][issue_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= 3'd0;
      step <= '0;
      combine_done <= 1'b0;
    end else begin
      combine_done <= step_last;
      if (combine_start) begin
        active <= 1'b1;
        channel <= combine_channel;
        step <= '0;
      end else if (step_last) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 1'b1;
      end
    end
  end

  // operands
  logic signed [15:0]    operand_lane;
  logic signed [15:0]    operand_reference;
  logic                  operand_valid;
  logic                  operand_quadrature;
  logic                  operand_subtract;
  logic                  operand_second;
  logic [LANE_WIDTH-1:0] operand_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_lane <= (issue_term == 2'd0 || issue_term == 2'd3) ? lane_y_i[issue_lane] : lane_y_q[issue_lane];
    operand_reference <= issue_term[0] ? reference_q[channel][issue_lane] : reference_i[channel][issue_lane];
    operand_quadrature <= issue_term[1];
    operand_subtract <= (issue_term == 2'd3);
    operand_second <= issue_term[0];
    operand_index <= issue_lane;
  end

  // multiply, two stages
  logic signed [31:0] product;
  logic [1:0]         product_valid;
  logic [1:0]         product_quadrature;
  logic [1:0]         product_subtract;
  logic [1:0]         product_second;
  logic [LANE_WIDTH-1:0] product_index [2];

  detector_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (operand_lane),
    .multiplier   (operand_reference),
    .product      (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 2'b00;
      product_quadrature <= 2'b00;
      product_subtract <= 2'b00;
    end else begin
      product_valid <= {product_valid[0], operand_valid};
      product_quadrature <= {product_quadrature[0], operand_quadrature};
      product_subtract <= {product_subtract[0], operand_subtract};
    end
  end

  always_ff @(posedge clk) begin
    product_second <= {product_second[0], operand_second};
    product_index[0] <= operand_index;
    product_index[1] <= product_index[0];
  end

  // sums of the block
  logic signed [37:0] sum_selected;
  logic signed [37:0] sum_next;

  assign sum_selected = product_quadrature[1] ? sum_q : sum_i;
  assign sum_next = product_subtract[1] ? sum_selected - 38'(product) : sum_selected + 38'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      contributed <= 1'b0;
    end else if (block_start) begin
      sum_i <= '0;
      sum_q <= '0;
      contributed <= 1'b0;
    end else begin
      if (product_valid[1]) begin
        if (product_quadrature[1]) begin
          sum_q <= sum_next;
        end else begin
          sum_i <= sum_next;
        end
      end
      if (issue_valid) begin
        contributed <= 1'b1;
      end
    end
  end

  // quadrant of one lane's y conj(r): the sign of each of its two terms' sum
  logic signed [32:0] pair_first;
  logic signed [32:0] pair_sum;

  assign pair_sum = product_subtract[1] ? pair_first - 33'(product) : pair_first + 33'(product);

  // the channel's row with the lane's sign written: bit 1 from zI, bit 0 from zQ
  logic [N_LANES-1:0][1:0] quadrant_row;
  logic [N_LANES-1:0][1:0] quadrant_row_next;
  logic [N_LANES-1:0]      quadrant_valid_row;
  logic [N_LANES-1:0]      quadrant_valid_row_next;
  logic [1:0]              quadrant_lane;

  always_comb begin
    quadrant_row = quadrant[channel];
    quadrant_valid_row = quadrant_valid[channel];
    quadrant_lane = quadrant_row[product_index[1]];
    if (product_quadrature[1]) begin
      quadrant_lane[0] = pair_sum[32];
    end else begin
      quadrant_lane[1] = pair_sum[32];
    end
    quadrant_row_next = quadrant_row;
    quadrant_row_next[product_index[1]] = quadrant_lane;
    quadrant_valid_row_next = quadrant_valid_row;
    if (product_quadrature[1]) begin
      quadrant_valid_row_next[product_index[1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[1] && !product_second[1]) begin
      pair_first <= 33'(product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= '0;
      quadrant_valid <= '0;
      previous_quadrant <= '0;
      previous_quadrant_valid <= '0;
    end else if (clear_tracking) begin
      quadrant_valid <= '0;
      previous_quadrant_valid <= '0;
    end else if (block_start) begin
      previous_quadrant <= quadrant;
      previous_quadrant_valid <= quadrant_valid;
      quadrant_valid <= '0;
    end else if (product_valid[1] && product_second[1]) begin
      quadrant[channel] <= quadrant_row_next;
      quadrant_valid[channel] <= quadrant_valid_row_next;
    end
  end

  // references: the lane outputs, after the last operand is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        reference_valid[c] <= '0;
        for (int l = 0; l < N_LANES; l++) begin
          reference_i[c][l] <= 16'd0;
          reference_q[c][l] <= 16'd0;
        end
      end
    end else if (clear_tracking) begin
      for (int c = 0; c < 8; c++) begin
        reference_valid[c] <= '0;
      end
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        if (write_references) begin
          reference_valid[channel][l] <= lane_out_valid[l];
          reference_i[channel][l] <= lane_y_i[l];
          reference_q[channel][l] <= lane_y_q[l];
        end
        if (reference_clear[l]) begin
          reference_valid[reference_clear_channel][l] <= 1'b0;
        end
      end
    end
  end

  // soft decisions
  function automatic logic [7:0] saturate_8(input logic signed [37:0] value);
    if (value > 38'sd127) begin
      return 8'sd127;
    end
    if (value < -38'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      soft_i <= 8'd0;
      soft_q <= 8'd0;
      symbol_count <= 16'd0;
    end else begin
      decision_valid <= block_end && end_track && contributed;
      if (block_end && end_track && contributed) begin
        soft_i <= saturate_8(sum_i >>> soft_shift);
        soft_q <= saturate_8(sum_q >>> soft_shift);
        symbol_count <= symbol_count + 16'd1;
      end
    end
  end

endmodule
