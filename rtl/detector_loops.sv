// End-of-block decisions of the detector. In acquisition the earliest of the
// channels' first picks, the one after the widest circular gap, sets the slip.
// In tracking the Doppler increment follows the rotation left in the combined
// decision, a scan of the held delays gives dmin for the timing loop and lock,
// and a second scan compares each arrival's decisions with those of the
// earliest one: an arrival one symbol ahead of it is the earliest arrival, and
// is slipped to the origin. Six blocks without the earliest arrival near the
// origin return the detector to acquisition.
module detector_loops
  import duckweed_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           result_valid,
  input  logic                           result_acquire,
  input  logic                           first_pick_valid,
  input  logic [7:0]                     first_pick_bin,

  input  logic                           block_start,
  input  logic                           block_end,
  input  logic                           end_acquire,
  input  logic                           end_track,
  input  logic                           end_lost,
  output logic                           end_done,
  output logic                           acquired,

  input  logic                           early_pick,
  input  logic [7:0]                     early_bin,
  input  logic                           clear_tracking,
  output logic                           timing_lost,

  input  logic signed [37:0]             sum_i,
  input  logic signed [37:0]             sum_q,
  input  logic                           contributed,
  input  logic [7:0][N_LANES-1:0]        held_valid,
  input  logic [7:0][N_LANES-1:0][7:0]   held_delay,
  input  logic [2:0]                     reference_clear_channel,
  input  logic [N_LANES-1:0]             count_clear,
  input  logic [7:0][N_LANES-1:0][1:0]   quadrant,
  input  logic [7:0][N_LANES-1:0]        quadrant_valid,
  input  logic [7:0][N_LANES-1:0][1:0]   previous_quadrant,
  input  logic [7:0][N_LANES-1:0]        previous_quadrant_valid,
  input  logic [4:0]                     dop_shift,

  output logic                           corr_valid,
  output logic [7:0]                     corr_drop,
  output logic                           corr_repeat,
  output logic [23:0]                    dop_inc,
  output logic                           lock
);

  localparam int LOCK_BLOCKS = 4;
  localparam int TIMING_LOST_BLOCKS = 6;
  localparam int AHEAD_BLOCKS = 4;
  localparam int COMPARED_BLOCKS = 6;

  // first picks of an acquisition block, in channel order
  logic [7:0]      pick_valid;
  logic [7:0][7:0] pick_bin;
  logic [2:0]      pick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_bin <= '0;
      pick_count <= 3'd0;
    end else if (block_start) begin
      pick_valid <= '0;
      pick_count <= 3'd0;
    end else if (result_valid && result_acquire) begin
      pick_valid[pick_count] <= first_pick_valid;
      pick_bin[pick_count] <= first_pick_bin;
      pick_count <= pick_count + 3'd1;
    end
  end

  // Earliest pick: the one with the widest gap back to a pick at another bin,
  // which is the earliest arrival whenever the picks span less than 128
  // samples. Each pick p is compared with every pick q, one pair a cycle; the
  // lower channel wins a tie.
  logic       order_running;
  logic       order_finished;
  logic [2:0] order_p;
  logic [2:0] order_q;
  logic [7:0] order_distance;
  logic       order_other;
  logic [8:0] gap;
  logic [8:0] gap_next;
  logic       best_valid;
  logic [7:0] best_bin;
  logic [8:0] best_gap;

  assign order_distance = pick_bin[order_p] - pick_bin[order_q];
  assign order_other = pick_valid[order_q] && (pick_bin[order_q] != pick_bin[order_p]);
  assign gap_next = (order_other && (9'(order_distance) < gap)) ? 9'(order_distance) : gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_running <= 1'b0;
      order_finished <= 1'b0;
      order_p <= 3'd0;
      order_q <= 3'd0;
      gap <= 9'd256;
      best_valid <= 1'b0;
      best_bin <= 8'd0;
      best_gap <= 9'd0;
    end else begin
      order_finished <= order_running && (order_p == 3'd7) && (order_q == 3'd7);
      if (block_end && end_acquire) begin
        order_running <= 1'b1;
        order_p <= 3'd0;
        order_q <= 3'd0;
        gap <= 9'd256;
        best_valid <= 1'b0;
      end else if (order_running) begin
        order_q <= order_q + 3'd1;
        if (order_q == 3'd7) begin
          gap <= 9'd256;
          order_p <= order_p + 3'd1;
          if (pick_valid[order_p] && (!best_valid || gap_next > best_gap)) begin
            best_valid <= 1'b1;
            best_bin <= pick_bin[order_p];
            best_gap <= gap_next;
          end
          if (order_p == 3'd7) begin
            order_running <= 1'b0;
          end
        end else begin
          gap <= gap_next;
        end
      end
    end
  end

  // Doppler error (gI zQ - gQ zI), then dop_inc + (error >>> (8 + dop_shift))
  logic signed [38:0] doppler_term;
  logic               doppler_pending;
  logic signed [38:0] doppler_step;
  logic signed [39:0] doppler_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_pending <= 1'b0;
      doppler_term <= '0;
    end else begin
      doppler_pending <= block_end && end_track && contributed;
      if (block_end && end_track && contributed) begin
        doppler_term <= (sum_i[37] ? -39'(sum_q) : 39'(sum_q)) - (sum_q[37] ? -39'(sum_i) : 39'(sum_i));
      end
    end
  end

  assign doppler_step = doppler_term >>> (6'd8 + 6'(dop_shift));
  assign doppler_sum = 40'(doppler_step) + 40'(signed'(dop_inc));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dop_inc <= 24'd0;
    end else if (doppler_pending) begin
      if (doppler_sum > 40'sd8388607) begin
        dop_inc <= 24'd8388607;
      end else if (doppler_sum < -40'sd8388607) begin
        dop_inc <= -24'sd8388607;
      end else begin
        dop_inc <= doppler_sum[23:0];
      end
    end
  end

  // dmin over the held delays, one entry a cycle
  localparam int LANE_WIDTH = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  logic                  scanning;
  logic [2:0]            scan_channel;
  logic [LANE_WIDTH-1:0] scan_lane;
  logic                  scan_last;
  logic                  scan_finished;
  logic                  minimum_valid;
  logic [7:0]            minimum;
  logic [N_LANES-1:0]      row_valid;
  logic [N_LANES-1:0][7:0] row_delay;
  logic                    entry_valid;
  logic [7:0]              entry_delay;
  logic                    entry_compared;
  logic [1:0]              entry_quadrant;
  logic [N_LANES-1:0][1:0] row_quadrant;
  logic [N_LANES-1:0]      row_quadrant_valid;
  logic [N_LANES-1:0]      row_previous_valid;
  logic                    reference_valid;
  logic [7:0]              reference_delay;
  logic [1:0]              reference_quadrant;

  assign row_valid = held_valid[scan_channel];
  assign row_delay = held_delay[scan_channel];
  assign entry_valid = row_valid[scan_lane];
  assign entry_delay = row_delay[scan_lane];
  assign row_quadrant = quadrant[scan_channel];
  assign row_quadrant_valid = quadrant_valid[scan_channel];
  assign row_previous_valid = previous_quadrant_valid[scan_channel];
  assign entry_compared = entry_valid && row_quadrant_valid[scan_lane] && row_previous_valid[scan_lane];
  assign entry_quadrant = row_quadrant[scan_lane];
  assign scan_last = (scan_channel == 3'd7) && (32'(scan_lane) == N_LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_finished <= 1'b0;
      scan_channel <= 3'd0;
      scan_lane <= '0;
      minimum_valid <= 1'b0;
      minimum <= 8'd0;
      reference_valid <= 1'b0;
      reference_delay <= 8'd0;
      reference_quadrant <= 2'd0;
    end else begin
      scan_finished <= scanning && scan_last;
      if (block_end && end_track) begin
        scanning <= 1'b1;
        scan_channel <= 3'd0;
        scan_lane <= '0;
        minimum_valid <= 1'b0;
        reference_valid <= 1'b0;
      end else if (scanning) begin
        if (entry_valid && (!minimum_valid || entry_delay < minimum)) begin
          minimum_valid <= 1'b1;
          minimum <= entry_delay;
        end
        // the earliest arrival whose decisions of this block and the one before are known
        if (entry_compared && (!reference_valid || entry_delay < reference_delay)) begin
          reference_valid <= 1'b1;
          reference_delay <= entry_delay;
          reference_quadrant <= entry_quadrant;
        end
        if (scan_last) begin
          scanning <= 1'b0;
        end else if (32'(scan_lane) == N_LANES - 1) begin
          scan_lane <= '0;
          scan_channel <= scan_channel + 3'd1;
        end else begin
          scan_lane <= scan_lane + 1'b1;
        end
      end
    end
  end

  // Symbol alignment, one entry a cycle after the dmin scan. An arrival whose
  // decision of the last block equals the reference's decision of this block
  // (and whose decision of this block does not) holds the next symbol in its
  // window. Four such blocks without a block against it mark it one symbol
  // ahead: it is earlier than the reference by 256 samples less their bins'
  // distance. Each slot also counts its compared blocks, up to six.
  logic                         aligning;
  logic [2:0]                   align_channel;
  logic [LANE_WIDTH-1:0]        align_lane;
  logic                         align_last;
  logic                         align_finished;
  logic [7:0][N_LANES-1:0][2:0] ahead;
  logic [2:0]                   ahead_next;
  logic                         any_ahead;
  logic [7:0][N_LANES-1:0][2:0] compared;
  logic [2:0]                   compared_next;
  logic                         all_compared;
  logic                         limit_checked;
  logic                         slip_valid;
  logic [7:0]                   slip_delay;
  logic [1:0]                   align_now;
  logic [1:0]                   align_before;
  logic                         align_known;
  logic [N_LANES-1:0]           align_row_valid;
  logic [N_LANES-1:0][7:0]      align_row_delay;
  logic [N_LANES-1:0][1:0]      align_row_quadrant;
  logic [N_LANES-1:0][1:0]      align_row_previous;
  logic [N_LANES-1:0]           align_row_quadrant_valid;
  logic [N_LANES-1:0]           align_row_previous_valid;
  logic [N_LANES-1:0][2:0]      align_row_ahead;
  logic [N_LANES-1:0][2:0]      align_row_compared;
  logic [N_LANES-1:0][2:0]      ahead_row_next;
  logic [N_LANES-1:0][2:0]      compared_row_next;

  assign align_last = (align_channel == 3'd7) && (32'(align_lane) == N_LANES - 1);
  assign align_row_quadrant = quadrant[align_channel];
  assign align_row_previous = previous_quadrant[align_channel];
  assign align_row_quadrant_valid = quadrant_valid[align_channel];
  assign align_row_previous_valid = previous_quadrant_valid[align_channel];
  assign align_row_ahead = ahead[align_channel];
  assign align_row_compared = compared[align_channel];
  assign align_now = align_row_quadrant[align_lane];
  assign align_before = align_row_previous[align_lane];
  assign align_known = align_row_quadrant_valid[align_lane] && align_row_previous_valid[align_lane];
  assign align_row_valid = held_valid[align_channel];
  assign align_row_delay = held_delay[align_channel];

  // A slot without a held delay has both counts at 0. A slot whose decision
  // of this block or the one before is not known keeps them: under drift a
  // held arrival can move two bins and lose its reference for a block.
  always_comb begin
    ahead_next = align_row_ahead[align_lane];
    compared_next = align_row_compared[align_lane];
    ahead_row_next = align_row_ahead;
    compared_row_next = align_row_compared;
    if (!align_row_valid[align_lane]) begin
      ahead_next = 3'd0;
      compared_next = 3'd0;
    end else if (reference_valid && align_known) begin
      if (32'(compared_next) < COMPARED_BLOCKS) begin
        compared_next = compared_next + 3'd1;
      end
      if (align_before == reference_quadrant && align_now != reference_quadrant) begin
        if (32'(ahead_next) < AHEAD_BLOCKS) begin
          ahead_next = ahead_next + 3'd1;
        end
      end else if (align_before != reference_quadrant) begin
        ahead_next = 3'd0;
      end
    end
    ahead_row_next[align_lane] = ahead_next;
    compared_row_next[align_lane] = compared_next;
  end

  // The row of the channel in which a search update put new arrivals, with
  // this cycle's alignment update if it writes the same row. Icarus Verilog
  // takes no two variable indices into a packed array, so whole rows are written.
  logic [N_LANES-1:0][2:0] cleared_row;

  always_comb begin
    cleared_row = compared[reference_clear_channel];
    if (aligning && !scan_finished && (align_channel == reference_clear_channel)) begin
      cleared_row = compared_row_next;
    end
    for (int l = 0; l < N_LANES; l++) begin
      if (count_clear[l]) begin
        cleared_row[l] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      align_finished <= 1'b0;
      align_channel <= 3'd0;
      align_lane <= '0;
      ahead <= '0;
      any_ahead <= 1'b0;
      compared <= '0;
      all_compared <= 1'b0;
      limit_checked <= 1'b0;
      slip_valid <= 1'b0;
      slip_delay <= 8'd0;
    end else if (clear_tracking) begin
      aligning <= 1'b0;
      align_finished <= 1'b0;
      ahead <= '0;
      any_ahead <= 1'b0;
      compared <= '0;
      all_compared <= 1'b0;
      limit_checked <= 1'b0;
      slip_valid <= 1'b0;
    end else begin
      align_finished <= aligning && align_last;
      if (scan_finished) begin
        aligning <= 1'b1;
        align_channel <= 3'd0;
        align_lane <= '0;
        any_ahead <= 1'b0;
        all_compared <= 1'b1;
        limit_checked <= 1'b1;
        slip_valid <= 1'b0;
      end else if (aligning) begin
        ahead[align_channel] <= ahead_row_next;
        compared[align_channel] <= compared_row_next;
        if (ahead_next != 3'd0) begin
          any_ahead <= 1'b1;
        end
        if (align_row_valid[align_lane] && (32'(compared_next) < COMPARED_BLOCKS)) begin
          all_compared <= 1'b0;
        end
        if (align_row_valid[align_lane] && (align_row_delay[align_lane] >= 8'(SPREAD_LIMIT_BIN))
            && ((32'(compared_next) < COMPARED_BLOCKS) || (ahead_next != 3'd0))) begin
          limit_checked <= 1'b0;
        end
        if (align_row_valid[align_lane] && (32'(ahead_next) == AHEAD_BLOCKS)
            && (!slip_valid || align_row_delay[align_lane] < slip_delay)) begin
          slip_valid <= 1'b1;
          slip_delay <= align_row_delay[align_lane];
        end
        if (align_last) begin
          aligning <= 1'b0;
        end else if (32'(align_lane) == N_LANES - 1) begin
          align_lane <= '0;
          align_channel <= align_channel + 3'd1;
        end else begin
          align_lane <= align_lane + 1'b1;
        end
      end

      // a new arrival in a slot has not been compared yet
      if (count_clear != '0) begin
        compared[reference_clear_channel] <= cleared_row;
      end
    end
  end

  // timing loop, lock and the end of the block
  logic              requested_last_block;
  logic              requested_drop;
  logic [2:0]        lock_count;
  logic [2:0]        timing_miss_count;
  logic              early_seen;
  logic [7:0]        early_latest;
  logic signed [9:0] early_distance;
  logic              early_before;
  logic signed [9:0] effective;
  logic              request_drop;
  logic              request_repeat;
  logic              minimum_locked;
  logic              timing_miss;
  logic              timing_locked;
  logic              slip;
  logic              timing_lost_next;

  localparam logic signed [9:0] ORIGIN = 10'(DELAY_ORIGIN);
  localparam logic signed [9:0] DROP_LIMIT = 10'(DELAY_ORIGIN + 2);

  // A block right after a request does not show that correction in its
  // delays yet, so the loop judges its dmin as moved by the pending request.
  always_comb begin
    effective = signed'(10'(minimum));
    if (requested_last_block && requested_drop) begin
      effective = signed'(10'(minimum)) - 10'sd1;
    end
    if (requested_last_block && !requested_drop) begin
      effective = signed'(10'(minimum)) + 10'sd1;
    end
  end

  // Drops only near the origin: a dmin well above it means the earliest
  // arrival is not held, not drift. Any dmin below it is a repeat, since
  // lost samples move every arrival earlier.
  assign request_drop = (effective > ORIGIN) && (effective <= DROP_LIMIT);
  assign request_repeat = (effective < ORIGIN);
  assign minimum_locked = (minimum >= 8'(DELAY_ORIGIN - 1)) && (minimum <= 8'(DELAY_ORIGIN + 1));

  // A pick more than EARLY_DISTANCE bins after dmin lies before the origin: no
  // supported arrival is later than the earliest by more than 224 samples,
  // and each bin rounds an arrival by half a bin.
  assign early_distance = signed'(10'(early_latest)) - signed'(10'(minimum));
  assign early_before = early_seen && minimum_valid && (early_distance > signed'(10'(EARLY_DISTANCE)));

  // the earliest arrival is not held near the origin, or a pick lies before it
  assign timing_miss = !minimum_valid || (effective > DROP_LIMIT) || early_before;

  assign timing_locked = minimum_locked && !early_before;

  // loss of signal ends tracking whatever the loops find
  assign slip = slip_valid && !end_lost;
  assign timing_lost_next = !slip && !end_lost && timing_miss && (32'(timing_miss_count) + 1 >= TIMING_LOST_BLOCKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_seen <= 1'b0;
      early_latest <= 8'd0;
    end else if (block_start) begin
      early_seen <= 1'b0;
      early_latest <= 8'd0;
    end else if (result_valid && !result_acquire && early_pick && early_bin >= early_latest) begin
      early_seen <= 1'b1;
      early_latest <= early_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_drop <= 8'd0;
      corr_repeat <= 1'b0;
      acquired <= 1'b0;
      timing_lost <= 1'b0;
      end_done <= 1'b0;
      requested_last_block <= 1'b0;
      requested_drop <= 1'b0;
      lock_count <= 3'd0;
      timing_miss_count <= 3'd0;
      lock <= 1'b0;
    end else if (clear_tracking) begin
      corr_valid <= 1'b0;
      acquired <= 1'b0;
      timing_lost <= 1'b0;
      end_done <= 1'b0;
      lock_count <= 3'd0;
      timing_miss_count <= 3'd0;
      lock <= 1'b0;
    end else begin
      corr_valid <= 1'b0;
      acquired <= 1'b0;
      timing_lost <= 1'b0;
      end_done <= 1'b0;

      // acquisition: slip the earliest pick to the delay origin
      if (order_finished) begin
        end_done <= 1'b1;
        requested_last_block <= 1'b0;
        if (best_valid) begin
          corr_valid <= 1'b1;
          corr_drop <= best_bin - 8'(DELAY_ORIGIN);
          corr_repeat <= 1'b0;
          acquired <= 1'b1;
        end
      end

      // first block of tracking: no loops
      if (block_end && !end_acquire && !end_track) begin
        end_done <= 1'b1;
        requested_last_block <= 1'b0;
        if (end_lost) begin
          lock_count <= 3'd0;
          lock <= 1'b0;
        end
      end

      if (align_finished) begin
        end_done <= 1'b1;
        requested_last_block <= 1'b0;
        if (slip) begin
          // an arrival one symbol ahead: tracking starts again after the slip
          corr_valid <= 1'b1;
          corr_drop <= slip_delay - 8'(DELAY_ORIGIN);
          corr_repeat <= 1'b0;
          acquired <= 1'b1;
          lock_count <= 3'd0;
          lock <= 1'b0;
        end else begin
          if (minimum_valid) begin
            if (request_drop || request_repeat) begin
              corr_valid <= 1'b1;
              corr_drop <= {7'd0, request_drop};
              corr_repeat <= request_repeat;
              requested_last_block <= 1'b1;
              requested_drop <= request_drop;
            end
            // To rise, lock also needs every held arrival compared in six
            // blocks and no arrival counted ahead. An arrival held from the
            // end of the supported spread on needs both even while lock is
            // high, since its window may hold the next symbol.
            if (timing_locked) begin
              if (32'(lock_count) < LOCK_BLOCKS) begin
                lock_count <= lock_count + 3'd1;
              end
              lock <= (32'(lock_count) + 1 >= LOCK_BLOCKS) && limit_checked && (lock || (!any_ahead && all_compared));
            end else begin
              lock_count <= 3'd0;
              lock <= 1'b0;
            end
          end
          if (timing_miss) begin
            if (32'(timing_miss_count) < TIMING_LOST_BLOCKS) begin
              timing_miss_count <= timing_miss_count + 3'd1;
            end
          end else begin
            timing_miss_count <= 3'd0;
          end
          if (timing_lost_next) begin
            timing_lost <= 1'b1;
            lock_count <= 3'd0;
            lock <= 1'b0;
          end
        end
        if (end_lost) begin
          lock_count <= 3'd0;
          lock <= 1'b0;
        end
      end
    end
  end

endmodule
