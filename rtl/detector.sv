// Detector: block sequencer, held delays, combining, decisions and loops
module detector
  import duckweed_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      block_done,
  input  logic [1:0]                block_slot,
  input  logic [1:0]                block_corr,

  output logic                      search_start,
  output logic [2:0]                search_channel,
  output logic [1:0]                search_slot,
  output logic                      search_acquire,
  input  logic                      search_done,
  input  logic [N_LANES-1:0]        pick_valid,
  input  logic [N_LANES-1:0][7:0]   pick_bin,
  input  logic [N_LANES-1:0][16:0]  pick_mag,    // unused: acquisition orders picks by bin

  output logic                      lane_start,
  output logic [2:0]                lane_channel,
  output logic [1:0]                lane_slot_prev,
  output logic [1:0]                lane_slot_cur,
  output logic [N_LANES-1:0]        lane_valid,
  output logic [N_LANES-1:0][7:0]   lane_delay,
  output logic [1:0]                lane_corr,
  input  logic [N_LANES-1:0]        lane_done,
  input  logic [N_LANES-1:0]        lane_out_valid,
  input  logic [N_LANES-1:0][15:0]  lane_y_i,
  input  logic [N_LANES-1:0][15:0]  lane_y_q,

  output logic                      corr_valid,
  output logic [7:0]                corr_drop,
  output logic                      corr_repeat,
  output logic [23:0]               dop_inc,

  output logic                      decision_valid,
  output logic [7:0]                soft_i,
  output logic [7:0]                soft_q,
  output logic                      lock,
  output logic                      overrun,
  output logic                      busy,
  output logic [15:0]               symbol_count,

  input  logic [5:0]                soft_shift,
  input  logic [4:0]                dop_shift
);

  logic                          result_valid;
  logic                          result_acquire;
  logic                          update_start;
  logic [2:0]                    update_channel;
  logic signed [1:0]             update_shift;
  logic                          update_done;
  logic [2:0]                    reference_clear_channel;
  logic [N_LANES-1:0]            reference_clear;
  logic [N_LANES-1:0]            count_clear;
  logic                          combine_start;
  logic                          combine_done;
  logic                          block_start;
  logic                          block_end;
  logic                          end_acquire;
  logic                          end_track;
  logic                          end_lost;
  logic                          end_done;
  logic                          acquired;
  logic                          clear_tracking;
  logic                          first_pick_valid;
  logic [7:0]                    first_pick_bin;
  logic                          early_pick;
  logic [7:0]                    early_bin;
  logic                          timing_lost;
  logic [7:0][N_LANES-1:0][1:0]  quadrant;
  logic [7:0][N_LANES-1:0]       quadrant_valid;
  logic [7:0][N_LANES-1:0][1:0]  previous_quadrant;
  logic [7:0][N_LANES-1:0]       previous_quadrant_valid;
  logic [7:0][N_LANES-1:0]       held_valid;
  logic [7:0][N_LANES-1:0][7:0]  held_delay;
  logic signed [37:0]            sum_i;
  logic signed [37:0]            sum_q;
  logic                          contributed;

  detector_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_done     (block_done),
    .block_slot     (block_slot),
    .block_corr     (block_corr),
    .search_start   (search_start),
    .search_channel (search_channel),
    .search_slot    (search_slot),
    .search_acquire (search_acquire),
    .search_done    (search_done),
    .any_pick       (pick_valid[0]),
    .result_valid   (result_valid),
    .result_acquire (result_acquire),
    .update_start   (update_start),
    .update_channel (update_channel),
    .update_shift   (update_shift),
    .update_done    (update_done),
    .lane_start     (lane_start),
    .lane_channel   (lane_channel),
    .lane_slot_prev (lane_slot_prev),
    .lane_slot_cur  (lane_slot_cur),
    .lane_corr      (lane_corr),
    .lane_done      (lane_done),
    .combine_start  (combine_start),
    .combine_done   (combine_done),
    .block_start    (block_start),
    .block_end      (block_end),
    .end_acquire    (end_acquire),
    .end_track      (end_track),
    .end_lost       (end_lost),
    .end_done       (end_done),
    .acquired       (acquired),
    .timing_lost    (timing_lost),
    .clear_tracking (clear_tracking),
    .overrun        (overrun),
    .busy           (busy)
  );

  detector_delays u_delays (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .search_done             (search_done),
    .pick_valid              (pick_valid),
    .pick_bin                (pick_bin),
    .first_pick_valid        (first_pick_valid),
    .first_pick_bin          (first_pick_bin),
    .early_pick              (early_pick),
    .early_bin               (early_bin),
    .update_start            (update_start),
    .update_channel          (update_channel),
    .update_shift            (update_shift),
    .update_done             (update_done),
    .reference_clear_channel (reference_clear_channel),
    .reference_clear         (reference_clear),
    .count_clear             (count_clear),
    .clear_tracking          (clear_tracking),
    .lane_channel            (lane_channel),
    .lane_valid              (lane_valid),
    .lane_delay              (lane_delay),
    .held_valid              (held_valid),
    .held_delay              (held_delay)
  );

  detector_combiner u_combiner (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .combine_start           (combine_start),
    .combine_channel         (lane_channel),
    .lane_out_valid          (lane_out_valid),
    .lane_y_i                (lane_y_i),
    .lane_y_q                (lane_y_q),
    .combine_done            (combine_done),
    .reference_clear_channel (reference_clear_channel),
    .reference_clear         (reference_clear),
    .clear_tracking          (clear_tracking),
    .block_start             (block_start),
    .block_end               (block_end),
    .end_track               (end_track),
    .soft_shift              (soft_shift),
    .sum_i                   (sum_i),
    .sum_q                   (sum_q),
    .contributed             (contributed),
    .quadrant                (quadrant),
    .quadrant_valid          (quadrant_valid),
    .previous_quadrant       (previous_quadrant),
    .previous_quadrant_valid (previous_quadrant_valid),
    .decision_valid          (decision_valid),
    .soft_i                  (soft_i),
    .soft_q                  (soft_q),
    .symbol_count            (symbol_count)
  );

  detector_loops u_loops (
    .clk              (clk),
    .rst_n            (rst_n),
    .result_valid     (result_valid),
    .result_acquire   (result_acquire),
    .first_pick_valid (first_pick_valid),
    .first_pick_bin   (first_pick_bin),
    .block_start      (block_start),
    .block_end        (block_end),
    .end_acquire      (end_acquire),
    .end_track        (end_track),
    .end_lost         (end_lost),
    .end_done         (end_done),
    .acquired         (acquired),
    .early_pick       (early_pick),
    .early_bin        (early_bin),
    .clear_tracking   (clear_tracking),
    .timing_lost      (timing_lost),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .contributed      (contributed),
    .held_valid       (held_valid),
    .held_delay       (held_delay),
    .reference_clear_channel (reference_clear_channel),
    .count_clear             (count_clear),
    .quadrant                (quadrant),
    .quadrant_valid          (quadrant_valid),
    .previous_quadrant       (previous_quadrant),
    .previous_quadrant_valid (previous_quadrant_valid),
    .dop_shift        (dop_shift),
    .corr_valid       (corr_valid),
    .corr_drop        (corr_drop),
    .corr_repeat      (corr_repeat),
    .dop_inc          (dop_inc),
    .lock             (lock)
  );

endmodule
