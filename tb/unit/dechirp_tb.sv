// Unit testbench of dechirp: words written by W against the bit-exact model
`timescale 1ns / 1ps

module dechirp_tb;
  import duckweed_pkg::*;

  localparam real PERIOD_NS = 8.51;
  localparam int VECTOR_WORDS = 16384;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int BURST_FIRST = 8;
  localparam int BURST_LAST = 24;
  localparam int REPEAT_BURST_FIRST = 254;
  localparam int REPEAT_BURST_LAST = 258;
  localparam int FIRST_REPEATED_BLOCK_FRAME = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        corr_valid;
  logic [7:0]  corr_drop;
  logic        corr_repeat;
  logic [23:0] dop_inc;
  logic        busy;
  logic        block_done;
  logic [1:0]  block_slot;
  logic [1:0]  block_corr;
  logic [2:0]  slot_cycle;
  logic        req_valid;
  logic        req_write;
  logic [2:0]  req_bank;
  logic [8:0]  req_addr;
  logic [63:0] req_wdata;
  logic [1:0]  req_wmask;

  // unit clock gate, as in the core
  logic clock_enable;
  logic enable_latched;
  logic dechirp_clk;

  assign clock_enable = sample_valid | corr_valid | busy;

  always_latch begin
    if (!clk) enable_latched = clock_enable;
  end

  assign dechirp_clk = clk & enable_latched;

  dechirp dut (
    .clk            (dechirp_clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .corr_valid     (corr_valid),
    .corr_drop      (corr_drop),
    .corr_repeat    (corr_repeat),
    .dop_inc        (dop_inc),
    .busy           (busy),
    .block_done     (block_done),
    .block_slot     (block_slot),
    .block_corr     (block_corr),
    .slot_cycle     (slot_cycle),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wmask      (req_wmask)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // vectors
  logic [63:0] vectors [VECTOR_WORDS];
  int          frame_count;
  int          words_per_channel;
  int          block_count;
  int          frame_base;
  int          word_base;
  int          block_base;

  // monitor state
  int          cycle;
  int          errors;
  int          words_seen [NUM_BANKS];
  int          blocks_seen;
  int          gated_cycles;
  string       corr_seen;

  // Bench inputs change on the falling edge, so the gated clock and the
  // inputs never race.
  initial begin
    sample_valid = 1'b0;
    sample_channel = '0;
    sample_i = '0;
    sample_q = '0;
    corr_valid = 1'b0;
    corr_drop = '0;
    corr_repeat = 1'b0;
    dop_inc = '0;
    slot_cycle = '0;
  end

  // access-rule counter, one cycle per rising edge
  always @(negedge clk) begin
    if (!rst_n) begin
      slot_cycle <= 3'd0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  // W port: every write against the model, in the cycle W owns its bank
  always @(posedge clk) begin
    int channel;
    int index;
    logic [8:0] expected_addr;
    logic [63:0] expected_data;

    if (rst_n) begin
      cycle <= cycle + 1;
      if (!enable_latched) gated_cycles++;
      if (req_valid) begin
        channel = int'(req_bank);
        index = words_seen[channel];
        expected_addr = 9'(((index / SLOT_WORDS) % 3) * SLOT_WORDS + index % SLOT_WORDS);
        expected_data = vectors[word_base + channel * words_per_channel + index];
        if (((int'(req_bank) + int'(slot_cycle)) % 8) != 0) begin
          $display("ERROR cycle %0d: W writes bank %0d in slot %0d", cycle, req_bank, slot_cycle);
          errors++;
        end
        if (!req_write || req_wmask != 2'b11) begin
          $display("ERROR cycle %0d: W request is not a whole-word write", cycle);
          errors++;
        end
        if (index >= words_per_channel) begin
          $display("ERROR cycle %0d: channel %0d writes word %0d of %0d", cycle, channel, index, words_per_channel);
          errors++;
        end else if (req_addr !== expected_addr || req_wdata !== expected_data) begin
          $display("ERROR cycle %0d: channel %0d word %0d: address %0d data %h, expected address %0d data %h",
                   cycle, channel, index, req_addr, req_wdata, expected_addr, expected_data);
          errors++;
        end
        words_seen[channel]++;
      end

      if (block_done) begin
        if (blocks_seen >= block_count) begin
          $display("ERROR cycle %0d: block_done for block %0d of %0d", cycle, blocks_seen, block_count);
          errors++;
        end else begin
          if ({block_slot, block_corr} !== vectors[block_base + blocks_seen][3:0]) begin
            $display("ERROR cycle %0d: block %0d done with slot %0d corr %0d, expected slot %0d corr %0d", cycle,
                     blocks_seen, block_slot, $signed(block_corr), vectors[block_base + blocks_seen][3:2],
                     $signed(vectors[block_base + blocks_seen][1:0]));
            errors++;
          end
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            if (words_seen[bank] < (blocks_seen + 1) * SLOT_WORDS) begin
              $display("ERROR cycle %0d: block %0d done with %0d words of channel %0d written", cycle, blocks_seen,
                       words_seen[bank], bank);
              errors++;
            end
          end
          corr_seen = {corr_seen, $sformatf(" %0d", $signed(block_corr))};
        end
        blocks_seen++;
      end
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the bench did not finish in %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // stimulus
  initial begin
    logic [63:0] control;
    logic [191:0] frame;
    int spacing;

    errors = 0;
    cycle = 0;
    blocks_seen = 0;
    gated_cycles = 0;
    corr_seen = "";
    for (int bank = 0; bank < NUM_BANKS; bank++) words_seen[bank] = 0;

    $readmemh("tests/cases/dechirp_vectors.hex", vectors);
    frame_count = int'(vectors[0][47:32]);
    words_per_channel = int'(vectors[0][31:16]);
    block_count = int'(vectors[0][15:0]);
    frame_base = 1;
    word_base = frame_base + 4 * frame_count;
    block_base = word_base + NUM_BANKS * words_per_channel;
    $display("vectors: %0d frames, %0d words per channel, %0d blocks", frame_count, words_per_channel, block_count);

    // the reset needs an edge, since the unit clock is stopped in reset
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int frame_number = 0; frame_number < frame_count; frame_number++) begin
      control = vectors[frame_base + 4 * frame_number];
      frame = {vectors[frame_base + 4 * frame_number + 3], vectors[frame_base + 4 * frame_number + 2],
               vectors[frame_base + 4 * frame_number + 1]};
      if (control[24]) dop_inc = control[23:0];
      if (control[35]) begin
        corr_valid = 1'b1;
        corr_repeat = control[34];
        corr_drop = control[32:25];
        @(negedge clk);
        corr_valid = 1'b0;
      end

      for (int channel = 0; channel < NUM_BANKS; channel++) begin
        // Samples come every 2 cycles in a burst of the first block, and every
        // 4 across the first repeat, where each new sample also needs a repeat
        // job. The first sample after the repeat comes 2 cycles after the
        // last one before it, so that it waits for the repeat of its channel.
        if (frame_number >= BURST_FIRST && frame_number < BURST_LAST) spacing = 2;
        else if (frame_number == FIRST_REPEATED_BLOCK_FRAME && channel == 0) spacing = 2;
        else if (frame_number >= REPEAT_BURST_FIRST && frame_number < REPEAT_BURST_LAST) spacing = 4;
        else spacing = $urandom_range(4, 9);
        repeat (spacing - 1) @(negedge clk);
        sample_valid = 1'b1;
        sample_channel = 3'(channel);
        sample_i = frame[24 * channel + 12 +: 12];
        sample_q = frame[24 * channel +: 12];
        @(negedge clk);
        sample_valid = 1'b0;
      end
    end

    // drain, then the unit goes idle and its clock stops
    repeat (64) @(negedge clk);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (words_seen[bank] != words_per_channel) begin
        $display("ERROR channel %0d: %0d words written, expected %0d", bank, words_seen[bank], words_per_channel);
        errors++;
      end
    end
    if (blocks_seen != block_count) begin
      $display("ERROR %0d blocks done, expected %0d", blocks_seen, block_count);
      errors++;
    end
    if (busy) begin
      $display("ERROR busy stays high after the last sample");
      errors++;
    end
    if (gated_cycles == 0) begin
      $display("ERROR the unit clock was never gated");
      errors++;
    end

    $display("frames %0d, words %0d per channel, blocks done %0d with corrections%s, gated cycles %0d, errors %0d",
             frame_count, words_seen[0], blocks_seen, corr_seen, gated_cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
