// Path lane: mixes one held arrival of one channel to DC and integrates it
// over its window, part A from slot n-1 and part B from slot n. Requests go
// out in the lane's own access-rule cycles, at most one every four cycles, and
// each sample takes two cycles of a shared real multiplier pair, first for the
// real part and then for the imaginary part, into the window sum.
module path_lane
  import duckweed_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [2:0]         channel,
  input  logic [1:0]         slot_prev,
  input  logic [1:0]         slot_cur,
  input  logic               valid,
  input  logic [7:0]         delay,
  input  logic signed [1:0]  corr,
  output logic               busy,
  output logic               done,
  output logic               out_valid,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q,

  output logic               req_valid,
  output logic [2:0]         req_bank,
  output logic [8:0]         req_addr,
  input  logic [63:0]        rdata,
  input  logic               rdata_valid,
  input  logic [2:0]         slot_cycle
);

  // Window sums are 26 bits: a product term is below 2^16 in magnitude and a
  // window has at most 257 samples, so no sum can overflow.
  localparam int SUM_WIDTH = 26;

  // run parameters
  logic               running;
  logic [2:0]         run_channel;
  logic [1:0]         run_slot_prev;
  logic [1:0]         run_slot_cur;
  logic [7:0]         run_delay;
  logic signed [9:0]  run_start;
  logic signed [9:0]  window_start;
  logic [7:0]         first_sample;
  logic               part_a_present;
  logic [6:0]         part_a_first_word;
  logic               part_b_present;
  logic [6:0]         part_b_last_word;
  logic               walk_load;

  // window start d' = d + s, from -1 to 256
  assign window_start = signed'({2'b00, delay}) + 10'(corr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_channel <= 3'd0;
      run_slot_prev <= 2'd0;
      run_slot_cur <= 2'd0;
      run_delay <= 8'd0;
      run_start <= 10'sd0;
    end else if (start && valid) begin
      run_channel <= channel;
      run_slot_prev <= slot_prev;
      run_slot_cur <= slot_cur;
      run_delay <= delay;
      run_start <= window_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_load <= 1'b0;
    end else begin
      walk_load <= start && valid;
    end
  end

  // part A is empty at d' = 256 and starts at sample 0 for d' = -1
  assign part_a_present = !(run_start[8] && !run_start[9]);
  assign first_sample = run_start[9] ? 8'd0 : run_start[7:0];
  assign part_a_first_word = first_sample[7:1];
  assign part_b_present = (run_delay != 8'd0);
  assign part_b_last_word = 7'((run_delay - 8'd1) >> 1);

  // request side
  logic [2:0] cycle_seen;
  logic [2:0] request_slot;
  logic       request_owner;
  logic [1:0] request_wait;
  logic       request_active;
  logic       request_part_b;
  logic [6:0] request_word;
  logic       request_issue;

  // The slot counter arrives over a long wire, so a local copy one cycle
  // late is used: the R0 cycle of a request made now is seen + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_seen <= 3'd0;
    end else begin
      cycle_seen <= slot_cycle;
    end
  end

  assign request_slot = run_channel + cycle_seen + 3'd2;

  always_comb begin
    request_owner = 1'b0;
    if (request_slot != 3'd0) begin
      request_owner = (32'(request_slot - 3'd1) % N_LANES) == LANE;
    end
  end

  // Requests are at least four cycles apart: X5 then holds each word while
  // its two samples are taken, two cycles each.
  assign request_issue = request_active && request_owner && (request_wait == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_wait <= 2'd0;
    end else if (request_issue) begin
      request_wait <= 2'd3;
    end else if (request_wait != 2'd0) begin
      request_wait <= request_wait - 2'd1;
    end
  end

  path_lane_walker u_request_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (walk_load),
    .part_a_present    (part_a_present),
    .part_a_first_word (part_a_first_word),
    .part_b_present    (part_b_present),
    .part_b_last_word  (part_b_last_word),
    .advance           (request_issue),
    .active            (request_active),
    .part_b            (request_part_b),
    .word              (request_word),
    .last              ()
  );

  // R0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_bank <= 3'd0;
      req_addr <= 9'd0;
    end else begin
      req_valid <= request_issue;
      if (request_issue) begin
        req_bank <= run_channel;
        req_addr <= {request_part_b ? run_slot_cur : run_slot_prev, request_word};
      end
    end
  end

  // return side
  logic        return_active;
  logic        return_part_b;
  logic [6:0]  return_word;
  logic        return_last;
  logic [63:0] word_data;
  logic        word_part_b;
  logic [6:0]  word_index;
  logic        word_last;
  logic [2:0]  word_age;

  path_lane_walker u_return_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (walk_load),
    .part_a_present    (part_a_present),
    .part_a_first_word (part_a_first_word),
    .part_b_present    (part_b_present),
    .part_b_last_word  (part_b_last_word),
    .advance           (rdata_valid),
    .active            (return_active),
    .part_b            (return_part_b),
    .word              (return_word),
    .last              (return_last)
  );

  // X5
  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      word_data <= rdata;
      word_part_b <= return_part_b;
      word_index <= return_word;
      word_last <= return_last;
    end
  end

  // the low sample is taken one cycle after X5, the high one three cycles after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_age <= 3'd0;
    end else begin
      word_age <= {word_age[1:0], rdata_valid && return_active};
    end
  end

  // sample select
  logic        select_low;
  logic        select_high;
  logic [7:0]  sample_index;
  logic [31:0] sample_word;
  logic        sample_used;
  logic        sample_last;
  logic [23:0] phase_a;
  logic [23:0] phase_b;
  logic [23:0] step_a;
  logic [23:0] step_b;
  logic [7:0]  start_phase;
  logic [23:0] phase_a_start;
  logic [23:0] phase_b_start;
  logic [23:0] sample_phase;

  assign select_low = word_age[0];
  assign select_high = word_age[2];
  assign sample_index = {word_index, select_high};
  assign sample_word = select_high ? word_data[63:32] : word_data[31:0];
  assign sample_last = select_high && word_last;

  always_comb begin
    sample_used = 1'b0;
    if (select_low || select_high) begin
      if (word_part_b) begin
        sample_used = (sample_index < run_delay);
      end else begin
        sample_used = (sample_index >= first_sample);
      end
    end
  end

  // NCO in 2^-24 turn: part A d' k - psi24(d'), part B d k - psi24(d)
  function automatic logic [23:0] path_phase(input logic [8:0] x);
    logic [8:0] turns;
    turns = 9'(x * x) + {x[0], 8'd0};
    return {turns, 15'd0};
  endfunction

  assign step_a = {run_start[7:0], 16'd0};
  assign step_b = {run_delay, 16'd0};
  assign start_phase = 8'(first_sample * run_start[7:0]);
  assign phase_a_start = {start_phase, 16'd0} - path_phase(run_start[8:0]);
  assign phase_b_start = 24'd0 - path_phase({1'b0, run_delay});

  assign sample_phase = word_part_b ? phase_b : phase_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 24'd0;
      phase_b <= 24'd0;
    end else if (walk_load) begin
      phase_a <= phase_a_start;
      phase_b <= phase_b_start;
    end else if (sample_used) begin
      if (word_part_b) begin
        phase_b <= phase_b + step_b;
      end else begin
        phase_a <= phase_a + step_a;
      end
    end
  end

  // sine and cosine
  logic signed [14:0] table_sin;
  logic signed [14:0] table_cos;

  sine_table u_sine_table (
    .phase     (sample_phase[23:14]),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  // S1: sample and table values, held for the real and the imaginary cycle
  logic               s1_load;
  logic               s1_second;
  logic               s1_valid;
  logic               s1_last;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic signed [13:0] s1_i_coefficient;
  logic signed [13:0] s1_q_coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_load <= 1'b0;
      s1_second <= 1'b0;
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_load <= select_low || select_high;
      s1_second <= s1_load;
      if (select_low || select_high) begin
        s1_valid <= sample_used;
        s1_last <= sample_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_low || select_high) begin
      s1_i <= sample_word[31:16];
      s1_q <= sample_word[15:0];
    end
  end

  // The coefficients are loaded as (cos, sin) for the real cycle and swapped
  // for the imaginary cycle, so no select sits in front of the multipliers.
  // The table values lie within +-8191, so 14 bits hold them.
  always_ff @(posedge clk) begin
    if (select_low || select_high) begin
      s1_i_coefficient <= table_cos[13:0];
      s1_q_coefficient <= table_sin[13:0];
    end else if (s1_load) begin
      s1_i_coefficient <= s1_q_coefficient;
      s1_q_coefficient <= s1_i_coefficient;
    end
  end

  // M1 and M2: products, then sum and scaling
  logic signed [17:0] mixed;
  logic [1:0]         mix_valid;
  logic [1:0]         mix_imaginary;
  logic [1:0]         mix_last;

  path_lane_mixer u_mixer (
    .clk           (clk),
    .imaginary     (s1_second),
    .sample_i      (s1_i),
    .sample_q      (s1_q),
    .i_coefficient (s1_i_coefficient),
    .q_coefficient (s1_q_coefficient),
    .mixed         (mixed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 2'b00;
      mix_imaginary <= 2'b00;
      mix_last <= 2'b00;
    end else begin
      mix_valid <= {mix_valid[0], (s1_load || s1_second) && s1_valid};
      mix_imaginary <= {mix_imaginary[0], s1_second};
      mix_last <= {mix_last[0], s1_second && s1_last};
    end
  end

  // window sums, one adder for both parts
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] sum_next;

  assign sum_next = (mix_imaginary[1] ? sum_q : sum_i) + SUM_WIDTH'(mixed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (start) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (mix_valid[1]) begin
      if (mix_imaginary[1]) begin
        sum_q <= sum_next;
      end else begin
        sum_i <= sum_next;
      end
    end
  end

  // outputs, held from done to the next start
  function automatic logic signed [15:0] saturate_16(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(32767)) begin
      return 16'sd32767;
    end
    if (value < -SUM_WIDTH'(32767)) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  assign y_i = saturate_16(sum_i >>> 8);
  assign y_q = saturate_16(sum_q >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      done <= (start && !valid) || mix_last[1];
      if (start) begin
        out_valid <= 1'b0;
      end else if (mix_last[1]) begin
        out_valid <= 1'b1;
      end
    end
  end

  // busy covers the done cycle, so a gated clock still clears done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  assign busy = running;

endmodule
