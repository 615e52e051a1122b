// Peak picker of the search: candidates, neighbour test, split peaks and separation.
// During the last transform stage every eligible magnitude is inserted into a
// sorted list of the eight best candidates. The search then reads the two
// neighbours of each candidate from the bank, and a walk over the list merges
// split peaks and takes up to LANES peaks that are at least 3 bins apart and
// at least a quarter of the first pick.
module search_picker
  import duckweed_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [15:0]            threshold,
  input  logic                   insert_valid,
  input  logic [16:0]            insert_magnitude,
  input  logic [7:0]             insert_position,
  output logic [3:0]             candidate_count,
  input  logic [3:0]             neighbour_index,
  output logic [6:0]             neighbour_address,
  input  logic                   neighbour_start,
  input  logic                   return_valid,
  input  logic [63:0]            return_word,
  output logic                   done,
  output logic [LANES-1:0]       pick_valid,
  output logic [LANES-1:0][7:0]  pick_bin,
  output logic [LANES-1:0][16:0] pick_mag
);

  localparam int CANDIDATES = 8;
  localparam int MIN_SEPARATION = 3;
  localparam int RELATIVE_SHIFT = 2;

  // bin of a stage 4 position: its base-4 digits reversed
  function automatic logic [7:0] digit_reverse(input logic [7:0] value);
    return {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  // eligibility
  logic [7:0] insert_bin;
  logic       insert_eligible;

  assign insert_bin = digit_reverse(insert_position);
  assign insert_eligible = insert_magnitude >= {1'b0, threshold};

  logic        entry_valid;
  logic [16:0] entry_magnitude;
  logic [7:0]  entry_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= insert_valid && insert_eligible;
    end
  end

  always_ff @(posedge clk) begin
    entry_magnitude <= insert_magnitude;
    entry_bin <= insert_bin;
  end

  // sorted candidates: magnitude descending, then bin ascending
  logic [CANDIDATES-1:0]        candidate_valid;
  logic [CANDIDATES-1:0][16:0]  candidate_magnitude;
  logic [CANDIDATES-1:0][7:0]   candidate_bin;
  logic [CANDIDATES-1:0]        entry_ahead;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      entry_ahead[i] = !candidate_valid[i] || ({entry_magnitude, ~entry_bin} > {candidate_magnitude[i], ~candidate_bin[i]});
    end
  end

  // the list stays sorted, so entry_ahead is set from the insertion place down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_count <= 4'd0;
    end else if (clear) begin
      candidate_valid <= '0;
      candidate_count <= 4'd0;
    end else if (entry_valid) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (entry_ahead[i]) begin
          if (i == 0) begin
            candidate_valid[i] <= 1'b1;
          end else begin
            candidate_valid[i] <= entry_ahead[i - 1] ? candidate_valid[i - 1] : 1'b1;
          end
        end
      end
      if (candidate_count != 4'(CANDIDATES)) begin
        candidate_count <= candidate_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (entry_ahead[i]) begin
          if (i == 0 || !entry_ahead[i - 1]) begin
            candidate_magnitude[i] <= entry_magnitude;
            candidate_bin[i] <= entry_bin;
          end else begin
            candidate_magnitude[i] <= candidate_magnitude[i - 1];
            candidate_bin[i] <= candidate_bin[i - 1];
          end
        end
      end
    end
  end

  // neighbour read address: bin m - 1 for even indices, m + 1 for odd ones
  logic [7:0] request_bin;
  logic [7:0] request_neighbour;
  logic [7:0] request_position;

  assign request_bin = candidate_bin[neighbour_index[3:1]];
  assign request_neighbour = neighbour_index[0] ? request_bin + 8'd1 : request_bin - 8'd1;
  assign request_position = digit_reverse(request_neighbour);
  assign neighbour_address = request_position[7:1];

  // neighbour test as the words return, in the order of the reads
  logic [4:0]  return_count;
  logic        testing;
  logic        above_lower;
  logic [2:0]  return_candidate;
  logic [7:0]  return_bin;
  logic [16:0] return_magnitude;
  logic [7:0]  return_neighbour;
  logic [7:0]  return_position;
  logic [16:0] neighbour_magnitude;
  logic [CANDIDATES-1:0] peak;

  assign return_candidate = return_count[3:1];
  assign return_bin = candidate_bin[return_candidate];
  assign return_magnitude = candidate_magnitude[return_candidate];
  assign return_neighbour = return_count[0] ? return_bin + 8'd1 : return_bin - 8'd1;
  assign return_position = digit_reverse(return_neighbour);
  assign neighbour_magnitude = return_position[0] ? return_word[48:32] : return_word[16:0];

  logic walk_begin;

  assign walk_begin = testing && (return_count == {candidate_count, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      testing <= 1'b0;
      return_count <= 5'd0;
      above_lower <= 1'b0;
      peak <= '0;
    end else if (clear) begin
      testing <= 1'b0;
      return_count <= 5'd0;
      peak <= '0;
    end else begin
      if (neighbour_start) begin
        testing <= 1'b1;
      end else if (walk_begin) begin
        testing <= 1'b0;
      end
      if (return_valid) begin
        return_count <= return_count + 5'd1;
        if (!return_count[0]) begin
          above_lower <= return_magnitude > neighbour_magnitude;
        end else begin
          peak[return_candidate] <= above_lower && (return_magnitude >= neighbour_magnitude);
        end
      end
    end
  end

  // walk step 1: the list entry and the bins two away from it
  logic       walking;
  logic [2:0] walk_index;
  logic       first_step;
  logic       first_last;
  logic [2:0] first_index;
  logic       first_peak;
  logic [7:0] first_bin;
  logic [16:0] first_magnitude;
  logic [7:0] first_bin_plus;
  logic [7:0] first_bin_minus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_index <= 3'd0;
      first_step <= 1'b0;
      first_last <= 1'b0;
    end else begin
      if (walk_begin) begin
        walking <= 1'b1;
        walk_index <= 3'd0;
      end else if (walking) begin
        walk_index <= walk_index + 3'd1;
        if (walk_index == 3'(CANDIDATES - 1)) begin
          walking <= 1'b0;
        end
      end
      first_step <= walking;
      first_last <= walking && (walk_index == 3'(CANDIDATES - 1));
    end
  end

  always_ff @(posedge clk) begin
    first_index <= walk_index;
    first_peak <= candidate_valid[walk_index] && peak[walk_index];
    first_bin <= candidate_bin[walk_index];
    first_magnitude <= candidate_magnitude[walk_index];
    first_bin_plus <= candidate_bin[walk_index] + 8'd2;
    first_bin_minus <= candidate_bin[walk_index] - 8'd2;
  end

  // walk step 2: merge with the first later unmerged peak two bins away and at least half as strong
  logic [CANDIDATES-1:0] merged;
  logic [CANDIDATES-1:0] partner;
  logic [CANDIDATES-1:0] partner_above;
  logic [CANDIDATES-1:0] partner_below;
  logic [CANDIDATES-1:0] partner_strong;
  logic [CANDIDATES-1:0] chosen;
  logic                  first_taken;
  logic                  partner_found;
  logic                  chosen_above;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      partner_above[j] = candidate_bin[j] == first_bin_plus;
      partner_below[j] = candidate_bin[j] == first_bin_minus;
      partner_strong[j] = {candidate_magnitude[j], 1'b0} >= {1'b0, first_magnitude};
      partner[j] = (j > first_index) && candidate_valid[j] && peak[j] && !merged[j] && partner_strong[j] && (partner_above[j] || partner_below[j]);
    end
  end

  always_comb begin
    chosen = '0;
    for (int j = CANDIDATES - 1; j >= 0; j--) begin
      if (partner[j]) begin
        chosen = '0;
        chosen[j] = 1'b1;
      end
    end
  end

  assign first_taken = first_step && first_peak && !merged[first_index];
  assign partner_found = |partner;
  assign chosen_above = |(chosen & partner_above);

  logic        peak_step;
  logic        peak_last;
  logic        peak_valid;
  logic [7:0]  peak_bin;
  logic [16:0] peak_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
      peak_step <= 1'b0;
      peak_last <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      if (walk_begin) begin
        merged <= '0;
      end else if (first_taken && partner_found) begin
        merged <= merged | chosen;
      end
      peak_step <= first_step;
      peak_last <= first_last;
      peak_valid <= first_taken;
    end
  end

  always_ff @(posedge clk) begin
    peak_magnitude <= first_magnitude;
    if (!partner_found) begin
      peak_bin <= first_bin;
    end else if (chosen_above) begin
      peak_bin <= first_bin + 8'd1;
    end else begin
      peak_bin <= first_bin - 8'd1;
    end
  end

  // walk step 3: take a peak at least MIN_SEPARATION bins from every pick.
  // Peaks come in descending magnitude, so the first one below a quarter of
  // the first pick ends the walk, as does every later one.
  logic [LANES-1:0] too_close;
  logic [LANES-1:0] free_slot;
  logic             too_weak;

  assign too_weak = pick_valid[0] && (peak_magnitude < (pick_mag[0] >> RELATIVE_SHIFT));

  // picks fill from slot 0, so the free slot is the first one not valid
  for (genvar k = 0; k < LANES; k++) begin : g_pick
    logic [7:0] distance;

    assign distance = peak_bin - pick_bin[k];
    assign too_close[k] = pick_valid[k] && (distance < 8'(MIN_SEPARATION) || distance > 8'(256 - MIN_SEPARATION));
    if (k == 0) begin : g_first
      assign free_slot[k] = !pick_valid[k];
    end else begin : g_later
      assign free_slot[k] = !pick_valid[k] && pick_valid[k - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_bin <= '0;
      pick_mag <= '0;
      done <= 1'b0;
    end else begin
      if (walk_begin) begin
        pick_valid <= '0;
      end else if (peak_valid && !too_weak && !(|too_close)) begin
        for (int k = 0; k < LANES; k++) begin
          if (free_slot[k]) begin
            pick_valid[k] <= 1'b1;
            pick_bin[k] <= peak_bin;
            pick_mag[k] <= peak_magnitude;
          end
        end
      end
      done <= peak_step && peak_last;
    end
  end

endmodule
