// Dechirp and input writer: multiplies each ADC sample by the reference
// down-sweep, corrected by the Doppler phase D, and writes the 16-bit results
// of every channel into its bank as the history of the current block. A
// sequencer counts frames and blocks, and at each block boundary applies the
// pending timing correction (frames dropped, or the last frame of the block
// repeated as sample 0) and takes the new Doppler increment.
module dechirp
  import duckweed_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [2:0]  sample_channel,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        corr_valid,
  input  logic [7:0]  corr_drop,
  input  logic        corr_repeat,
  input  logic [23:0] dop_inc,
  output logic        busy,
  output logic        block_done,
  output logic [1:0]  block_slot,
  output logic [1:0]  block_corr,
  input  logic [2:0]  slot_cycle,
  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [8:0]  req_addr,
  output logic [63:0] req_wdata,
  output logic [1:0]  req_wmask
);

  localparam int NUM_CHANNELS = NUM_BANKS;
  localparam int TAG_BITS = 13;

  // reference phase P(k)[23:15] = (k^2 - 256 k) mod 512 steps by 2k + 257
  localparam logic [8:0] CHIRP_STEP_FIRST = 9'd257;
  localparam logic [8:0] CHIRP_PHASE_ONE = 9'd257;
  localparam logic [8:0] CHIRP_STEP_ONE = 9'd259;

  // input register
  logic        in_valid;
  logic [2:0]  in_channel;
  logic [11:0] in_i;
  logic [11:0] in_q;

  // frame and block sequence
  logic [7:0]  frame_index;
  logic [8:0]  chirp_phase;
  logic [8:0]  chirp_step;
  logic [23:0] doppler_phase;
  logic [23:0] doppler_step;
  logic [1:0]  write_slot;
  logic [1:0]  next_slot;
  logic [7:0]  drop_count;
  logic        repeat_waiting;

  // pending correction
  logic        pending_valid;
  logic [7:0]  pending_drop;
  logic        pending_repeat;
  logic [7:0]  boundary_drop;
  logic        boundary_repeat;
  logic [1:0]  boundary_corr;

  // repeated frame
  logic [NUM_CHANNELS-1:0][23:0] raw_sample;
  logic [23:0]                   repeat_sample;
  logic                          repeat_active;
  logic [2:0]                    repeat_channel;
  logic [9:0]                    repeat_phase;

  // job selection
  logic                dropping;
  logic                repeat_first;
  logic                take_repeat;
  logic                take_sample;
  logic                frame_end;
  logic                block_end;
  logic                drop_end;
  logic                enter_repeat;
  logic [9:0]          sample_phase;
  logic                job_start;
  logic [11:0]         job_x_i;
  logic [11:0]         job_x_q;
  logic [9:0]          job_phase;
  logic [2:0]          job_channel;
  logic                job_odd;
  logic [6:0]          job_word;

  // rotator and writer
  logic                rotator_ready;
  logic                rotator_busy;
  logic                result_valid;
  logic [15:0]         result_i;
  logic [15:0]         result_q;
  logic [TAG_BITS-1:0] result_tag;
  logic                writer_busy;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sample_valid | (in_valid & ~take_sample);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_channel <= '0;
      in_i <= '0;
      in_q <= '0;
    end else if (sample_valid) begin
      in_channel <= sample_channel;
      in_i <= sample_i;
      in_q <= sample_q;
    end
  end

  // Samples may come every 2 cycles, and every 4 in the frame after a repeat,
  // where each one also waits for a repeat job. Faster input would overwrite
  // this register.
  input_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(sample_valid && in_valid && !take_sample));

  // Job selection. A repeated sample of channel c goes before the new sample
  // of channel c; dropped samples need no multiplier.
  assign dropping = drop_count != 8'd0;
  assign repeat_first = repeat_active && !(in_valid && (in_channel < repeat_channel));
  assign take_repeat = repeat_first && rotator_ready;
  assign take_sample = in_valid && !repeat_first && (dropping || rotator_ready);
  assign frame_end = take_sample && (in_channel == 3'd7);
  assign block_end = frame_end && !dropping && (frame_index == 8'd255);
  assign drop_end = frame_end && (drop_count == 8'd1);

  // table index ((P(k) + D) mod 2^24) >> 14; P(k) has no bits below 15
  assign sample_phase = {chirp_phase + doppler_phase[23:15], doppler_phase[14]};

  assign job_start = take_repeat | (take_sample & ~dropping);
  assign repeat_sample = raw_sample[repeat_channel];
  assign job_x_i = take_repeat ? repeat_sample[23:12] : in_i;
  assign job_x_q = take_repeat ? repeat_sample[11:0] : in_q;
  assign job_phase = take_repeat ? repeat_phase : sample_phase;
  assign job_channel = take_repeat ? repeat_channel : in_channel;
  assign job_odd = ~take_repeat & frame_index[0];
  assign job_word = take_repeat ? 7'd0 : frame_index[7:1];

  // correction taken at the boundary; a pulse in the boundary cycle counts
  assign boundary_drop = corr_valid ? corr_drop : (pending_valid ? pending_drop : 8'd0);
  assign boundary_repeat = corr_valid ? corr_repeat : (pending_valid & pending_repeat);
  assign enter_repeat = (block_end && (boundary_drop == 8'd0) && boundary_repeat) || (drop_end && repeat_waiting);
  assign next_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;

  // block_corr: +1 for one dropped frame, -1 for a repeat, 0 otherwise
  always_comb begin
    if (boundary_drop == 8'd1) begin
      boundary_corr = 2'b01;
    end else if (boundary_repeat) begin
      boundary_corr = 2'b11;
    end else begin
      boundary_corr = 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_drop <= '0;
      pending_repeat <= 1'b0;
    end else if (block_end) begin
      pending_valid <= 1'b0;
    end else if (corr_valid) begin
      pending_valid <= 1'b1;
      pending_drop <= corr_drop;
      pending_repeat <= corr_repeat;
    end
  end

  // Doppler phase: every complete frame, dropped ones too, advances D by the
  // increment in force for it; the new increment applies after the boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_phase <= '0;
      doppler_step <= '0;
    end else if (frame_end) begin
      doppler_phase <= doppler_phase + doppler_step;
      if (block_end) begin
        doppler_step <= dop_inc;
      end
    end
  end

  // frame index k and reference phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
      chirp_phase <= '0;
      chirp_step <= CHIRP_STEP_FIRST;
    end else if (enter_repeat) begin
      frame_index <= 8'd1;
      chirp_phase <= CHIRP_PHASE_ONE;
      chirp_step <= CHIRP_STEP_ONE;
    end else if (block_end) begin
      frame_index <= '0;
      chirp_phase <= '0;
      chirp_step <= CHIRP_STEP_FIRST;
    end else if (frame_end && !dropping) begin
      frame_index <= frame_index + 8'd1;
      chirp_phase <= chirp_phase + chirp_step;
      chirp_step <= chirp_step + 9'd2;
    end
  end

  // block slot and dropped frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      drop_count <= '0;
      repeat_waiting <= 1'b0;
    end else if (block_end) begin
      write_slot <= next_slot;
      drop_count <= boundary_drop;
      repeat_waiting <= (boundary_drop != 8'd0) && boundary_repeat;
    end else if (frame_end && dropping) begin
      drop_count <= drop_count - 8'd1;
      if (drop_end) begin
        repeat_waiting <= 1'b0;
      end
    end
  end

  // last frame of each block, kept raw
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_raw
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_sample[channel] <= '0;
      end else if (take_sample && !dropping && (frame_index == 8'd255) && (in_channel == channel[2:0])) begin
        raw_sample[channel] <= {in_i, in_q};
      end
    end
  end

  // repeated frame: sample 0 of the new block, with the D of its own frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_phase <= '0;
    end else if (block_end) begin
      repeat_phase <= doppler_phase[23:14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_active <= 1'b0;
      repeat_channel <= '0;
    end else if (enter_repeat) begin
      repeat_active <= 1'b1;
      repeat_channel <= '0;
    end else if (take_repeat) begin
      repeat_channel <= repeat_channel + 3'd1;
      if (repeat_channel == 3'd7) begin
        repeat_active <= 1'b0;
      end
    end
  end

  dechirp_rotator #(
    .TAG_BITS (TAG_BITS)
  ) u_rotator (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (job_start),
    .x_i      (job_x_i),
    .x_q      (job_x_q),
    .phase    (job_phase),
    .tag      ({job_channel, job_odd, write_slot, job_word}),
    .ready    (rotator_ready),
    .busy     (rotator_busy),
    .done     (result_valid),
    .y_i      (result_i),
    .y_q      (result_q),
    .done_tag (result_tag)
  );

  dechirp_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_channel (result_tag[12:10]),
    .result_odd     (result_tag[9]),
    .result_addr    (result_tag[8:0]),
    .result_i       (result_i),
    .result_q       (result_q),
    .block_start    (block_end),
    .start_slot     (next_slot),
    .start_corr     (boundary_corr),
    .slot_cycle     (slot_cycle),
    .busy           (writer_busy),
    .block_done     (block_done),
    .block_slot     (block_slot),
    .block_corr     (block_corr),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wmask      (req_wmask)
  );

  assign busy = in_valid | repeat_active | rotator_busy | writer_busy;

endmodule
