// Search: 256-point radix-4 FFT of one block in its bank, then the peak picker.
// Each stage reads the 128 words in groups of four (two butterflies), computes
// one output point per cycle through the butterfly, twiddle multiplier and
// scaling, and writes the four words of the group back, writes taking priority
// over reads in the owner cycles of the bank; the next stage starts once the
// last write is issued. Stage 4 writes magnitudes and feeds the picker, which
// then has the neighbours of its candidates read before it chooses the picks.
module search
  import duckweed_pkg::*;
#(
  parameter int LATENCY = BANK_LATENCY,
  parameter int LANES = N_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [2:0]             channel,
  input  logic [1:0]             slot,
  // block kind from the detector sequencer; every bin is eligible in both kinds
  input  logic                   acquire,
  input  logic [15:0]            threshold,
  output logic                   busy,
  output logic                   done,
  output logic [15:0]            cycles,
  output logic [LANES-1:0]       pick_valid,
  output logic [LANES-1:0][7:0]  pick_bin,
  output logic [LANES-1:0][16:0] pick_mag,
  input  logic [2:0]             slot_cycle,
  output logic                   req_valid,
  output logic                   req_write,
  output logic [2:0]             req_bank,
  output logic [8:0]             req_addr,
  output logic [63:0]            req_wdata,
  output logic [1:0]             req_wmask,
  input  logic [63:0]            rdata,
  input  logic                   rdata_valid
);

  localparam int GROUP_WORDS = 4;
  localparam int STAGE_WORDS = 128;
  localparam int POINTS = 8;
  localparam int LAST_STAGE = 3;
  localparam int TWIDDLE_SHIFT = 13;
  localparam logic [1:0] WORK_AREA = 2'(WORK_BASE / SLOT_WORDS);

  typedef enum logic [1:0] {
    IDLE,
    TRANSFORM,
    NEIGHBOURS
  } phase_t;

  // working-copy word of word q of group g in a stage (0 to 3)
  function automatic logic [6:0] word_address(input logic [1:0] stage_index, input logic [4:0] group, input logic [1:0] word);
    case (stage_index)
      2'd0: return {word, group};
      2'd1: return {group[4:3], word, group[2:0]};
      2'd2: return {group[4:1], word, group[0]};
      default: return {group, word};
    endcase
  endfunction

  // symmetric 16-bit saturation
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // magnitude at least level
  function automatic logic reaches(input logic signed [15:0] value, input logic signed [15:0] level);
    return (value >= level) || (value <= -level);
  endfunction

  // search state
  phase_t      phase;
  logic [1:0]  stage;
  logic [2:0]  bank;
  logic [1:0]  history_slot;
  logic [15:0] threshold_held;
  logic [15:0] cycle_count;
  logic        picker_done;
  logic        neighbour_start;

  // access rule: the request registered now is in R0 in the next cycle
  logic [2:0] next_slot_cycle;
  logic       owner_next;

  assign next_slot_cycle = slot_cycle + 3'd1;
  assign owner_next = (bank + next_slot_cycle) != 3'd0;

  // read sequence of a stage
  logic [7:0] read_count;
  logic [2:0] spacing;
  logic [6:0] read_word_address;
  logic [8:0] read_address;
  logic       read_last_word;
  logic       transform_read;

  assign read_last_word = read_count[1:0] == 2'(GROUP_WORDS - 1);
  assign read_word_address = word_address(stage, read_count[6:2], read_count[1:0]);
  assign read_address = (stage == 2'd0) ? {history_slot, read_word_address} : {WORK_AREA, read_word_address};

  // The last word of a group must not return before the previous group has
  // left the working registers, which takes POINTS cycles.
  assign transform_read = (phase == TRANSFORM) && !read_count[7] && (!read_last_word || spacing == 3'd0);

  // neighbour reads of the candidates
  logic [4:0] neighbour_count;
  logic [3:0] candidate_count;
  logic [6:0] neighbour_address;
  logic       neighbour_read;

  assign neighbour_read = (phase == NEIGHBOURS) && (neighbour_count < {candidate_count, 1'b0});

  // A written word waits in one register for an owner cycle. One is enough,
  // because words complete at most every second cycle, writes go ahead of
  // reads, and the input writer's cycle is always followed by an owner cycle.
  logic        pending_valid;
  logic [6:0]  pending_address;
  logic [63:0] pending_data;
  logic [7:0]  write_count;
  logic        issue_write;
  logic        issue_read;
  logic        stage_complete;

  assign issue_write = owner_next && pending_valid;
  assign issue_read = owner_next && !pending_valid && (transform_read || neighbour_read);
  assign stage_complete = issue_write && (write_count == 8'(STAGE_WORDS - 1));

  // request register R0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank <= 3'd0;
      req_addr <= 9'd0;
      req_wdata <= 64'd0;
      req_wmask <= 2'b00;
    end else begin
      req_valid <= issue_write || issue_read;
      req_bank <= bank;
      if (issue_write) begin
        req_write <= 1'b1;
        req_addr <= {WORK_AREA, pending_address};
        req_wdata <= pending_data;
        req_wmask <= 2'b11;
      end else if (issue_read) begin
        req_write <= 1'b0;
        req_wmask <= 2'b00;
        if (phase == NEIGHBOURS) begin
          req_addr <= {WORK_AREA, neighbour_address};
        end else begin
          req_addr <= read_address;
        end
      end
    end
  end

  // block-floating levels of the values written in this stage
  logic       level_4096;
  logic       level_8192;
  logic [1:0] shift;
  logic [1:0] next_shift;
  logic [3:0] exponent;

  assign next_shift = level_8192 ? 2'd2 : (level_4096 ? 2'd1 : 2'd0);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      stage <= 2'd0;
      bank <= 3'd0;
      history_slot <= 2'd0;
      threshold_held <= 16'd0;
      read_count <= 8'd0;
      spacing <= 3'd0;
      write_count <= 8'd0;
      neighbour_count <= 5'd0;
      neighbour_start <= 1'b0;
      shift <= 2'd0;
      exponent <= 4'd0;
    end else begin
      neighbour_start <= 1'b0;

      if (issue_read && phase == TRANSFORM && read_last_word) begin
        spacing <= 3'(POINTS - 1);
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end

      if (issue_read && phase == TRANSFORM) begin
        read_count <= read_count + 8'd1;
      end
      if (issue_read && phase == NEIGHBOURS) begin
        neighbour_count <= neighbour_count + 5'd1;
      end
      if (issue_write) begin
        write_count <= write_count + 8'd1;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= TRANSFORM;
            stage <= 2'd0;
            bank <= channel;
            history_slot <= slot;
            threshold_held <= threshold;
            read_count <= 8'd0;
            write_count <= 8'd0;
            neighbour_count <= 5'd0;
            shift <= 2'd2;
            exponent <= 4'd2;
          end
        end
        TRANSFORM: begin
          if (stage_complete) begin
            read_count <= 8'd0;
            write_count <= 8'd0;
            if (stage == 2'(LAST_STAGE)) begin
              phase <= NEIGHBOURS;
              neighbour_start <= 1'b1;
            end else begin
              stage <= stage + 2'd1;
              shift <= next_shift;
              exponent <= exponent + {2'b00, next_shift};
            end
          end
        end
        default: begin
          if (done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // busy, done and the cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= 16'd0;
      cycle_count <= 16'd0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (start && !busy) begin
        cycle_count <= 16'd1;
      end else if (busy) begin
        cycle_count <= cycle_count + 16'd1;
      end
      done <= picker_done;
      if (picker_done) begin
        cycles <= cycle_count + 16'd1;
      end
    end
  end

  // read-data register X5; it loads only on a return, so its enable fans out to 64 bits alone
  logic [63:0] read_data;
  logic        read_valid;

  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      read_data <= rdata;
    end
  end

  // returns: three words are collected, the fourth loads the working registers
  logic [1:0]             return_word;
  logic [4:0]             load_count;
  logic [2:0][63:0]       collected;
  logic [3:0][63:0]       working;
  logic [4:0]             working_group;
  logic                   transform_return;
  logic                   neighbour_return;
  logic                   load;

  assign transform_return = read_valid && (phase == TRANSFORM);
  assign neighbour_return = read_valid && (phase == NEIGHBOURS);
  assign load = transform_return && (return_word == 2'(GROUP_WORDS - 1));

  always_ff @(posedge clk) begin
    for (int word = 0; word < GROUP_WORDS - 1; word++) begin
      if (transform_return && return_word == 2'(word)) begin
        collected[word] <= read_data;
      end
    end
    if (load) begin
      working <= {read_data, collected};
      working_group <= load_count;
    end
  end

  // point sequence: eight points of the group in the working registers
  logic       point_active;
  logic [2:0] point_index;
  logic [6:1] point_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_word <= 2'd0;
      load_count <= 5'd0;
      point_active <= 1'b0;
      point_index <= 3'd0;
      point_valid <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= rdata_valid;
      if (start && !busy) begin
        return_word <= 2'd0;
        load_count <= 5'd0;
      end else begin
        if (transform_return) begin
          return_word <= return_word + 2'd1;
        end
        if (load) begin
          load_count <= load_count + 5'd1;
        end
      end
      if (load) begin
        point_active <= 1'b1;
        point_index <= 3'd0;
      end else if (point_active) begin
        point_index <= point_index + 3'd1;
        if (point_index == 3'(POINTS - 1)) begin
          point_active <= 1'b0;
        end
      end
      point_valid <= {point_valid[5:1], point_active};
    end
  end

  // point steps 1 to 3: butterfly and twiddle factor
  logic               last_stage;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic signed [14:0] twiddle_cos;
  logic signed [14:0] twiddle_sin;

  assign last_stage = stage == 2'(LAST_STAGE);

  search_butterfly u_butterfly (
    .clk        (clk),
    .words      (working),
    .point      (point_index),
    .last_stage (last_stage),
    .shift      (shift),
    .c_re       (c_re),
    .c_im       (c_im)
  );

  search_twiddle u_twiddle (
    .clk       (clk),
    .stage     (stage),
    .group     (working_group),
    .point     (point_index),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin)
  );

  // point steps 4 and 5: rotation, or the magnitude in the last stage
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic [16:0]        magnitude;

  complex_mult #(
    .A_WIDTH (16),
    .B_WIDTH (15)
  ) u_rotate (
    .clk        (clk),
    .a_re       (c_re),
    .a_im       (c_im),
    .b_re       (twiddle_cos),
    .b_im       (twiddle_sin),
    .product_re (product_re),
    .product_im (product_im)
  );

  search_magnitude u_magnitude (
    .clk       (clk),
    .value_re  (c_re),
    .value_im  (c_im),
    .magnitude (magnitude)
  );

  // point step 6: saturated result, or the normalised magnitude zero-extended
  logic signed [18:0] rotated_re;
  logic signed [18:0] rotated_im;
  logic [16:0]        normalised;
  logic [31:0]        result;

  assign rotated_re = product_re[31:TWIDDLE_SHIFT];
  assign rotated_im = product_im[31:TWIDDLE_SHIFT];
  assign normalised = magnitude >> (4'd8 - exponent);

  always_ff @(posedge clk) begin
    if (last_stage) begin
      result <= {15'd0, normalised};
    end else begin
      result <= {saturate(rotated_re), saturate(rotated_im)};
    end
  end

  // words of the results, two points each, and the scaling levels
  logic [7:0]  point_count;
  logic [31:0] low_half;
  logic        word_complete;

  assign word_complete = point_valid[6] && point_count[0];

  always_ff @(posedge clk) begin
    if (point_valid[6] && !point_count[0]) begin
      low_half <= result;
    end
    if (word_complete) begin
      pending_data <= {result, low_half};
      pending_address <= word_address(stage, point_count[7:3], point_count[2:1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= 8'd0;
      pending_valid <= 1'b0;
      level_4096 <= 1'b0;
      level_8192 <= 1'b0;
    end else begin
      if (stage_complete || (start && !busy)) begin
        point_count <= 8'd0;
      end else if (point_valid[6]) begin
        point_count <= point_count + 8'd1;
      end
      if (word_complete) begin
        pending_valid <= 1'b1;
      end else if (issue_write) begin
        pending_valid <= 1'b0;
      end
      if (stage_complete || (start && !busy)) begin
        level_4096 <= 1'b0;
        level_8192 <= 1'b0;
      end else if (point_valid[6]) begin
        if (reaches(result[31:16], 16'sd4096) || reaches(result[15:0], 16'sd4096)) begin
          level_4096 <= 1'b1;
        end
        if (reaches(result[31:16], 16'sd8192) || reaches(result[15:0], 16'sd8192)) begin
          level_8192 <= 1'b1;
        end
      end
    end
  end

  // peak picker
  search_picker #(
    .LANES (LANES)
  ) u_picker (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (start && !busy),
    .threshold         (threshold_held),
    .insert_valid      (point_valid[6] && last_stage),
    .insert_magnitude  (result[16:0]),
    .insert_position   (point_count),
    .candidate_count   (candidate_count),
    .neighbour_index   (neighbour_count[3:0]),
    .neighbour_address (neighbour_address),
    .neighbour_start   (neighbour_start),
    .return_valid      (neighbour_return),
    .return_word       (read_data),
    .done              (picker_done),
    .pick_valid        (pick_valid),
    .pick_bin          (pick_bin),
    .pick_mag          (pick_mag)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(word_complete && pending_valid && !issue_write));
  assert property (@(posedge clk) disable iff (!rst_n) !rdata_valid || $past(req_valid && !req_write, LATENCY - 1));

endmodule
