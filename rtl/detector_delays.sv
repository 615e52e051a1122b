// Held arrival delays and previous picks of every channel and lane slot. After
// each search of tracking the update loads the channel's held delays and
// previous picks, moved by -s after a timing correction, and then walks the
// new picks in order, one a cycle: a confirmed pick that is not held takes a
// free slot, preferably one holding a delay one bin away, then one holding a
// delay two bins away (the same arrival, whose counts are kept), and clears
// the slot's reference unless the delay was one bin away. Picks after bin 241
// are never held.
module detector_delays
  import duckweed_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           search_done,
  input  logic [N_LANES-1:0]             pick_valid,
  input  logic [N_LANES-1:0][7:0]        pick_bin,
  output logic                           first_pick_valid,
  output logic [7:0]                     first_pick_bin,
  output logic                           early_pick,
  output logic [7:0]                     early_bin,

  input  logic                           update_start,
  input  logic [2:0]                     update_channel,
  input  logic signed [1:0]              update_shift,
  output logic                           update_done,
  output logic [2:0]                     reference_clear_channel,
  output logic [N_LANES-1:0]             reference_clear,
  output logic [N_LANES-1:0]             count_clear,
  input  logic                           clear_tracking,

  input  logic [2:0]                     lane_channel,
  output logic [N_LANES-1:0]             lane_valid,
  output logic [N_LANES-1:0][7:0]        lane_delay,
  output logic [7:0][N_LANES-1:0]        held_valid,
  output logic [7:0][N_LANES-1:0][7:0]   held_delay
);

  localparam int INDEX_WIDTH = $clog2(N_LANES + 1);
  localparam int LANE_WIDTH = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  // picks of the last search
  logic [N_LANES-1:0]      captured_valid;
  logic [N_LANES-1:0][7:0] captured_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
      captured_bin <= '0;
    end else if (search_done) begin
      captured_valid <= pick_valid;
      captured_bin <= pick_bin;
    end
  end

  assign first_pick_valid = captured_valid[0];
  assign first_pick_bin = captured_bin[0];

  // the latest pick from bin 242 on, which is never held
  always_comb begin
    early_pick = 1'b0;
    early_bin = 8'd0;
    for (int l = 0; l < N_LANES; l++) begin
      if (captured_valid[l] && captured_bin[l] >= 8'(FIRST_EARLY_BIN) && captured_bin[l] >= early_bin) begin
        early_pick = 1'b1;
        early_bin = captured_bin[l];
      end
    end
  end

  // update working copy
  logic [7:0][N_LANES-1:0]      previous_valid;
  logic [7:0][N_LANES-1:0][7:0] previous_bin;
  logic                         updating;
  logic [INDEX_WIDTH-1:0]       pick_index;
  logic [2:0]                   work_channel;
  logic [N_LANES-1:0]           work_valid;
  logic [N_LANES-1:0][7:0]      work_delay;
  logic [N_LANES-1:0]           work_previous_valid;
  logic [N_LANES-1:0][7:0]      work_previous_bin;
  logic [N_LANES-1:0]           work_changed;
  logic [N_LANES-1:0]           work_clear;
  logic [N_LANES-1:0]           work_new;
  logic                         walk_end;

  // a delay moved out of 0 to 255 by the shift is dropped
  function automatic logic shifted_valid(input logic valid, input logic [7:0] delay, input logic signed [1:0] shift);
    if (shift == 2'sd1 && delay == 8'd0) begin
      return 1'b0;
    end
    if (shift == -2'sd1 && delay == 8'd255) begin
      return 1'b0;
    end
    return valid;
  endfunction

  assign walk_end = updating && (32'(pick_index) == N_LANES);

  // one pick of the walk
  logic [LANE_WIDTH-1:0] pick_slot;
  logic [7:0]         pick;
  logic               confirmed;
  logic               already_held;
  logic [N_LANES-1:0] kept;
  logic [N_LANES-1:0] free;
  logic [N_LANES-1:0] near;
  logic [N_LANES-1:0] step;
  logic               slot_found;
  logic               slot_near;
  logic               slot_step;
  logic [N_LANES-1:0] slot_select;

  always_comb begin
    pick_slot = LANE_WIDTH'(pick_index);
    pick = captured_bin[pick_slot];
    confirmed = 1'b0;
    already_held = 1'b0;
    for (int q = 0; q < N_LANES; q++) begin
      if (work_previous_valid[q] && work_previous_bin[q] == pick) begin
        confirmed = captured_valid[pick_slot] && (pick <= 8'(LAST_TRACK_BIN));
      end
      if (work_valid[q] && work_delay[q] == pick) begin
        already_held = 1'b1;
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      kept[l] = 1'b0;
      for (int q = 0; q < N_LANES; q++) begin
        if (captured_valid[q] && captured_bin[q] == work_delay[l]) begin
          kept[l] = work_valid[l];
        end
      end
      free[l] = !kept[l] && !work_changed[l];
      near[l] = free[l] && work_valid[l] && (({1'b0, work_delay[l]} == {1'b0, pick} + 9'd1) || ({1'b0, work_delay[l]} + 9'd1 == {1'b0, pick}));
      // Under drift of up to one sample a block and a correction's shift of
      // one, a held arrival can stand two bins from its own confirmed pick.
      // The search never takes two arrivals two bins apart for two (its picks
      // lie at least three bins apart), so such a pick is the held arrival.
      step[l] = free[l] && work_valid[l] && (({1'b0, work_delay[l]} == {1'b0, pick} + 9'd2) || ({1'b0, work_delay[l]} + 9'd2 == {1'b0, pick}));
    end
    slot_found = 1'b0;
    slot_near = 1'b0;
    slot_step = 1'b0;
    slot_select = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (near[l] && !slot_near) begin
        slot_near = 1'b1;
        slot_select = '0;
        slot_select[l] = 1'b1;
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      if (step[l] && !slot_near && !slot_step) begin
        slot_step = 1'b1;
        slot_select = '0;
        slot_select[l] = 1'b1;
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      if (free[l] && !slot_found) begin
        slot_found = 1'b1;
        if (!slot_near && !slot_step) begin
          slot_select[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      pick_index <= '0;
    end else if (update_start) begin
      updating <= 1'b1;
      pick_index <= '0;
    end else if (walk_end) begin
      updating <= 1'b0;
    end else if (updating) begin
      pick_index <= pick_index + 1'b1;
    end
  end

  // the channel's row, read at update_start
  logic [N_LANES-1:0]      row_held_valid;
  logic [N_LANES-1:0][7:0] row_held_delay;
  logic [N_LANES-1:0]      row_previous_valid;
  logic [N_LANES-1:0][7:0] row_previous_bin;

  assign row_held_valid = held_valid[update_channel];
  assign row_held_delay = held_delay[update_channel];
  assign row_previous_valid = previous_valid[update_channel];
  assign row_previous_bin = previous_bin[update_channel];

  always_ff @(posedge clk) begin
    if (update_start) begin
      work_channel <= update_channel;
      work_changed <= '0;
      work_clear <= '0;
      work_new <= '0;
      for (int l = 0; l < N_LANES; l++) begin
        work_valid[l] <= shifted_valid(row_held_valid[l], row_held_delay[l], update_shift);
        work_delay[l] <= row_held_delay[l] - 8'(update_shift);
        work_previous_valid[l] <= shifted_valid(row_previous_valid[l], row_previous_bin[l], update_shift);
        work_previous_bin[l] <= row_previous_bin[l] - 8'(update_shift);
      end
    end else if (updating && !walk_end && confirmed && !already_held && slot_found) begin
      for (int l = 0; l < N_LANES; l++) begin
        if (slot_select[l]) begin
          work_valid[l] <= 1'b1;
          work_delay[l] <= pick;
          work_changed[l] <= 1'b1;
          work_clear[l] <= !slot_near;
          work_new[l] <= !slot_near && !slot_step;
        end
      end
    end
  end

  // stored state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_delay <= '0;
      previous_valid <= '0;
      previous_bin <= '0;
    end else if (clear_tracking) begin
      held_valid <= '0;
      previous_valid <= '0;
    end else if (walk_end) begin
      held_valid[work_channel] <= work_valid;
      held_delay[work_channel] <= work_delay;
      previous_valid[work_channel] <= captured_valid;
      previous_bin[work_channel] <= captured_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      reference_clear <= '0;
      count_clear <= '0;
      reference_clear_channel <= 3'd0;
    end else begin
      update_done <= walk_end;
      reference_clear <= walk_end ? work_clear : '0;
      count_clear <= walk_end ? work_new : '0;
      if (walk_end) begin
        reference_clear_channel <= work_channel;
      end
    end
  end

  // delays for the lanes
  assign lane_valid = held_valid[lane_channel];
  assign lane_delay = held_delay[lane_channel];

endmodule
