// Block sequencer of the detector. A completed block waits in a queue of one
// and is then processed channel by channel: the search of channel c, the held
// delay update of c, and in tracking the lanes and the combining of c, while
// the search moves on to c + 1. After the last channel it asks the loops for
// the end-of-block work and applies acquisition, a slip in tracking, loss of
// signal or of timing, and the start of tracking, which the block kinds below
// encode.
module detector_sequencer
  import duckweed_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               block_done,
  input  logic [1:0]         block_slot,
  input  logic signed [1:0]  block_corr,

  output logic               search_start,
  output logic [2:0]         search_channel,
  output logic [1:0]         search_slot,
  output logic               search_acquire,
  input  logic               search_done,
  input  logic               any_pick,

  output logic               result_valid,
  output logic               result_acquire,
  output logic               update_start,
  output logic [2:0]         update_channel,
  output logic signed [1:0]  update_shift,
  input  logic               update_done,

  output logic               lane_start,
  output logic [2:0]         lane_channel,
  output logic [1:0]         lane_slot_prev,
  output logic [1:0]         lane_slot_cur,
  output logic signed [1:0]  lane_corr,
  input  logic [N_LANES-1:0] lane_done,
  output logic               combine_start,
  input  logic               combine_done,

  output logic               block_start,
  output logic               block_end,
  output logic               end_acquire,
  output logic               end_track,
  output logic               end_lost,
  input  logic               end_done,
  input  logic               acquired,
  input  logic               timing_lost,
  output logic               clear_tracking,

  output logic               overrun,
  output logic               busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_END,
    STATE_WAIT
  } state_t;

  // acquisition: all bins, no update; first tracking block: update, no lanes;
  // tracking: update, lanes and loops. The shift of the first tracking block
  // acts on empty held delays and previous picks, so it needs no exception.
  typedef enum logic [1:0] {
    KIND_ACQUIRE,
    KIND_FIRST_TRACK,
    KIND_TRACK
  } kind_t;

  localparam int LOST_BLOCKS = 4;

  state_t state;
  kind_t  kind;

  // queue of one completed block
  logic              pending_valid;
  logic [1:0]        pending_slot;
  logic signed [1:0] pending_corr;
  logic              pending_after_slip;
  logic              pending_take;
  logic              arrival_after_slip;

  // acquisition and tracking
  logic       tracking;
  logic       tracking_started;
  logic [1:0] arrivals_after_slip;
  logic [2:0] miss_count;
  logic       block_any_pick;
  logic       block_lost;

  assign pending_take = (state == STATE_IDLE) && pending_valid;

  // The slip applies at the boundary after the block being written, so the
  // second block completed after it is the first one searched in tracking.
  assign arrival_after_slip = (arrivals_after_slip != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_slot <= 2'd0;
      pending_corr <= 2'sd0;
      pending_after_slip <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= block_done && ((state != STATE_IDLE) || pending_valid);
      if (block_done && (!pending_valid || pending_take)) begin
        pending_valid <= 1'b1;
        pending_slot <= block_slot;
        pending_corr <= block_corr;
        pending_after_slip <= arrival_after_slip;
      end else if (pending_take) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrivals_after_slip <= 2'd0;
    end else if (state == STATE_WAIT && end_done && acquired) begin
      arrivals_after_slip <= 2'd0;
    end else if (block_done && arrivals_after_slip != 2'd2 && tracking && !tracking_started) begin
      arrivals_after_slip <= arrivals_after_slip + 2'd1;
    end
  end

  // block in process
  logic [1:0]        current_slot;
  logic signed [1:0] current_corr;
  logic              lanes_active;
  logic [3:0]        search_next;
  logic              search_running;
  logic              result_pending;
  logic [3:0]        updated_count;
  logic [3:0]        lane_next;
  logic              lanes_running;
  logic              combining;
  logic [N_LANES-1:0] lanes_finished;
  logic              search_go;
  logic              lane_go;
  logic              block_complete;
  logic              running;

  // pointers are reset by block_start, so nothing moves in its cycle
  assign running = (state == STATE_RUN) && !block_start;

  assign lanes_active = (kind == KIND_TRACK);

  // a search waits while the lanes still read its bank
  assign search_go = running && !search_running && (search_next != 4'd8)
                     && !(lanes_running && lane_next == search_next);

  assign lane_go = running && lanes_active && !lanes_running && !combining
                   && (lane_next != 4'd8) && (updated_count > lane_next);

  assign block_complete = running && (search_next == 4'd8) && !search_running
                          && !result_pending && (updated_count == 4'd8)
                          && (!lanes_active || lane_next == 4'd8);

  // block kind and start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind <= KIND_ACQUIRE;
      tracking <= 1'b0;
      tracking_started <= 1'b0;
      current_slot <= 2'd0;
      current_corr <= 2'sd0;
      block_start <= 1'b0;
      block_end <= 1'b0;
      clear_tracking <= 1'b0;
    end else begin
      block_start <= 1'b0;
      block_end <= 1'b0;
      clear_tracking <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pending_valid) begin
            current_slot <= pending_slot;
            current_corr <= pending_corr;
            if (!tracking) begin
              kind <= KIND_ACQUIRE;
              state <= STATE_RUN;
              block_start <= 1'b1;
            end else if (tracking_started) begin
              kind <= KIND_TRACK;
              state <= STATE_RUN;
              block_start <= 1'b1;
            end else if (pending_after_slip) begin
              kind <= KIND_FIRST_TRACK;
              tracking_started <= 1'b1;
              state <= STATE_RUN;
              block_start <= 1'b1;
            end
          end
        end
        STATE_RUN: begin
          if (block_complete) begin
            state <= STATE_END;
          end
        end
        STATE_END: begin
          block_end <= 1'b1;
          state <= STATE_WAIT;
        end
        default: begin
          if (end_done) begin
            state <= STATE_IDLE;
            if (kind == KIND_ACQUIRE && acquired) begin
              tracking <= 1'b1;
              tracking_started <= 1'b0;
            end
            // a slip in tracking starts tracking again after it
            if (kind != KIND_ACQUIRE && acquired) begin
              tracking_started <= 1'b0;
              clear_tracking <= 1'b1;
            end
            if (kind != KIND_ACQUIRE && (block_lost || timing_lost)) begin
              tracking <= 1'b0;
              tracking_started <= 1'b0;
              clear_tracking <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // end-of-block flags, held from STATE_END
  assign block_lost = !block_any_pick && (32'(miss_count) + 1 >= LOST_BLOCKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_acquire <= 1'b0;
      end_track <= 1'b0;
      end_lost <= 1'b0;
    end else if (state == STATE_END) begin
      end_acquire <= (kind == KIND_ACQUIRE);
      end_track <= lanes_active;
      end_lost <= (kind != KIND_ACQUIRE) && block_lost;
    end
  end

  // blocks of tracking without any pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= 3'd0;
      block_any_pick <= 1'b0;
    end else begin
      if (block_start) begin
        block_any_pick <= 1'b0;
      end else if (search_done && any_pick) begin
        block_any_pick <= 1'b1;
      end
      if (state == STATE_WAIT && end_done && kind != KIND_ACQUIRE) begin
        if (block_any_pick || block_lost || acquired || timing_lost) begin
          miss_count <= 3'd0;
        end else begin
          miss_count <= miss_count + 3'd1;
        end
      end
    end
  end

  // searches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_channel <= 3'd0;
      search_slot <= 2'd0;
      search_acquire <= 1'b0;
      search_next <= 4'd0;
      search_running <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      search_start <= search_go;
      result_pending <= search_done && search_running;
      if (block_start) begin
        search_next <= 4'd0;
      end else if (search_go) begin
        search_channel <= search_next[2:0];
        search_slot <= current_slot;
        search_acquire <= (kind == KIND_ACQUIRE);
        search_next <= search_next + 4'd1;
        search_running <= 1'b1;
      end else if (search_done) begin
        search_running <= 1'b0;
      end
    end
  end

  // held delay updates, one after each search of tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_acquire <= 1'b0;
      update_start <= 1'b0;
      update_channel <= 3'd0;
      update_shift <= 2'sd0;
      updated_count <= 4'd0;
    end else begin
      result_valid <= result_pending;
      result_acquire <= (kind == KIND_ACQUIRE);
      update_start <= result_pending && (kind != KIND_ACQUIRE);
      if (result_pending) begin
        update_channel <= search_channel;
        update_shift <= current_corr;
      end
      if (block_start) begin
        updated_count <= 4'd0;
      end else if ((result_pending && kind == KIND_ACQUIRE) || update_done) begin
        updated_count <= updated_count + 4'd1;
      end
    end
  end

  // lanes and combining, one channel at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
      lane_channel <= 3'd0;
      lane_slot_prev <= 2'd0;
      lane_slot_cur <= 2'd0;
      lane_corr <= 2'sd0;
      lane_next <= 4'd0;
      lanes_running <= 1'b0;
      lanes_finished <= '0;
      combine_start <= 1'b0;
      combining <= 1'b0;
    end else begin
      lane_start <= lane_go;
      combine_start <= 1'b0;
      if (block_start) begin
        lane_next <= 4'd0;
        lane_slot_cur <= current_slot;
        lane_slot_prev <= (current_slot == 2'd0) ? 2'd2 : current_slot - 2'd1;
        lane_corr <= current_corr;
      end else if (lane_go) begin
        lane_channel <= lane_next[2:0];
        lanes_running <= 1'b1;
        lanes_finished <= '0;
      end else if (lanes_running) begin
        if (&(lanes_finished | lane_done)) begin
          lanes_running <= 1'b0;
          combine_start <= 1'b1;
          combining <= 1'b1;
        end
        lanes_finished <= lanes_finished | lane_done;
      end else if (combining && combine_done) begin
        combining <= 1'b0;
        lane_next <= lane_next + 4'd1;
      end
    end
  end

  // for the clock gate: every state and output pulse
  assign busy = (state != STATE_IDLE) || pending_valid || overrun || search_start || lane_start
                || block_end || clear_tracking;

endmodule
