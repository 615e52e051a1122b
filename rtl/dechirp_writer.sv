// Input writer: pairs dechirped samples into bank words and writes them as W.
// Each channel holds its even sample in a pair register; the odd sample
// completes the word, which waits in the channel's word register until W's
// access-rule cycle for that bank. A block is reported done once the last word
// of every channel has been issued.
module dechirp_writer
  import duckweed_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       result_valid,
  input  logic [2:0]                 result_channel,
  input  logic                       result_odd,
  input  logic [8:0]                 result_addr,
  input  logic [15:0]                result_i,
  input  logic [15:0]                result_q,
  input  logic                       block_start,
  input  logic [1:0]                 start_slot,
  input  logic [1:0]                 start_corr,
  input  logic [2:0]                 slot_cycle,
  output logic                       busy,
  output logic                       block_done,
  output logic [1:0]                 block_slot,
  output logic [1:0]                 block_corr,
  output logic                       req_valid,
  output logic                       req_write,
  output logic [2:0]                 req_bank,
  output logic [8:0]                 req_addr,
  output logic [63:0]                req_wdata,
  output logic [1:0]                 req_wmask
);

  localparam int NUM_CHANNELS = NUM_BANKS;

  logic [NUM_CHANNELS-1:0][31:0] pair_sample;
  logic [NUM_CHANNELS-1:0]       word_valid;
  logic [NUM_CHANNELS-1:0][63:0] word_data;
  logic [NUM_CHANNELS-1:0][8:0]  word_addr;
  logic [NUM_CHANNELS-1:0]       push;
  logic [NUM_CHANNELS-1:0]       pop;
  logic [NUM_CHANNELS-1:0]       turn;
  logic [2:0]                    turn_bank;
  logic                          issue;
  logic [8:0]                    issue_addr;
  logic [63:0]                   issue_data;
  logic [2:0][1:0]               slot_corr;
  logic [NUM_CHANNELS-1:0]       last_words;
  logic [NUM_CHANNELS-1:0]       last_words_next;
  logic                          last_word_issued;

  // pair registers and word registers
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic selected;

    assign selected = result_valid && (result_channel == channel[2:0]);
    assign push[channel] = selected && result_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_sample[channel] <= '0;
      end else if (selected && !result_odd) begin
        pair_sample[channel] <= {result_i, result_q};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_data[channel] <= '0;
        word_addr[channel] <= '0;
      end else if (push[channel]) begin
        word_data[channel] <= {result_i, result_q, pair_sample[channel]};
        word_addr[channel] <= result_addr;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[channel] <= 1'b0;
      end else begin
        word_valid[channel] <= push[channel] | (word_valid[channel] & ~pop[channel]);
      end
    end

    // A channel's words are at least one frame (eight samples) apart and its
    // bank comes to W every 8 cycles, so one word register per channel never
    // overflows. The exception is a frame cut by an early strobe: it never
    // reaches channel 7, so the next frame writes its samples again at the
    // same address, and that push replaces the pending word.
    word_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(push[channel] && word_valid[channel] && !pop[channel] && (result_addr != word_addr[channel])));
  end

  // The bank that W may put in R0 for the next cycle t + 1 is -(t + 1) mod 8,
  // which is ~t. It is decoded from slot_cycle in every cycle rather than
  // kept in a register, because this unit's clock is gated.
  assign turn_bank = ~slot_cycle;
  assign turn = NUM_CHANNELS'(1) << turn_bank;
  assign pop = turn & word_valid;
  assign issue = |pop;

  always_comb begin
    issue_addr = '0;
    issue_data = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      issue_addr = issue_addr | ({9{pop[channel]}} & word_addr[channel]);
      issue_data = issue_data | ({64{pop[channel]}} & word_data[channel]);
    end
  end

  // W request register R0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_bank <= '0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (issue) begin
      req_bank <= turn_bank;
      req_addr <= issue_addr;
      req_wdata <= issue_data;
    end
  end

  assign req_write = 1'b1;
  assign req_wmask = 2'b11;

  // correction applied at the start of the block in each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_corr <= '0;
    end else if (block_start) begin
      slot_corr[start_slot] <= start_corr;
    end
  end

  // block done, the cycle after R0 holds the last word of the last channel
  assign last_word_issued = req_valid && (req_addr[6:0] == 7'(SLOT_WORDS - 1));
  assign last_words_next = last_words | ({{(NUM_CHANNELS - 1){1'b0}}, last_word_issued} << req_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_words <= '0;
      block_done <= 1'b0;
    end else begin
      block_done <= &last_words_next;
      if (&last_words_next) begin
        last_words <= '0;
      end else begin
        last_words <= last_words_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_slot <= '0;
      block_corr <= '0;
    end else if (&last_words_next) begin
      block_slot <= req_addr[8:7];
      block_corr <= slot_corr[req_addr[8:7]];
    end
  end

  assign busy = (|word_valid) | req_valid | block_done;

endmodule
