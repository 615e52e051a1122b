// Unit bench of the path lanes against the model's lane results, with a bank model
module path_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import duckweed_pkg::*;

  localparam int MEMORY_WORDS = 8 * 384;
  localparam int VECTOR_WORDS = 1 + MEMORY_WORDS + 3 * 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // lane controls, shared as the detector drives them
  logic              start = 1'b0;
  logic [2:0]        channel = 3'd0;
  logic [1:0]        slot_prev = 2'd0;
  logic [1:0]        slot_cur = 2'd1;
  logic signed [1:0] corr = 2'sd0;
  logic              lane_valid [N_LANES];
  logic [7:0]        lane_delay [N_LANES];

  logic               busy [N_LANES];
  logic               done [N_LANES];
  logic               out_valid [N_LANES];
  logic signed [15:0] y_i [N_LANES];
  logic signed [15:0] y_q [N_LANES];

  logic        req_valid [N_LANES];
  logic [2:0]  req_bank [N_LANES];
  logic [8:0]  req_addr [N_LANES];
  logic [63:0] rdata [N_LANES];
  logic        rdata_valid [N_LANES];
  logic [2:0]  slot_cycle;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    path_lane #(.LANE(l)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (start),
      .channel     (channel),
      .slot_prev   (slot_prev),
      .slot_cur    (slot_cur),
      .valid       (lane_valid[l]),
      .delay       (lane_delay[l]),
      .corr        (corr),
      .busy        (busy[l]),
      .done        (done[l]),
      .out_valid   (out_valid[l]),
      .y_i         (y_i[l]),
      .y_q         (y_q[l]),
      .req_valid   (req_valid[l]),
      .req_bank    (req_bank[l]),
      .req_addr    (req_addr[l]),
      .rdata       (rdata[l]),
      .rdata_valid (rdata_valid[l]),
      .slot_cycle  (slot_cycle)
    );
  end

  // bank model
  logic [63:0] memory [8][512];
  int unsigned cycle = 0;
  int unsigned latency = BANK_LATENCY;
  int unsigned slot_offset = 3;
  logic        return_valid [N_LANES][16];
  logic [63:0] return_data [N_LANES][16];
  int          reads [N_LANES];
  int          errors = 0;

  assign slot_cycle = 3'(cycle + slot_offset);

  initial begin
    for (int l = 0; l < N_LANES; l++) begin
      for (int i = 0; i < 16; i++) begin
        return_valid[l][i] = 1'b0;
      end
      rdata_valid[l] = 1'b0;
      rdata[l] = 64'd0;
      reads[l] = 0;
    end
  end

  always @(posedge clk) begin
    int unsigned rule;
    int unsigned due;
    logic [7:0] bank_used;
    bank_used = 8'd0;
    for (int l = 0; l < N_LANES; l++) begin
      if (req_valid[l]) begin
        rule = (32'(req_bank[l]) + 32'(slot_cycle)) % 8;
        if (rule == 0 || (rule - 1) % N_LANES != l) begin
          $display("lane %0d: request in cycle %0d breaks the access rule (bank %0d, t %0d)", l, cycle, req_bank[l], slot_cycle);
          errors++;
        end
        if (req_bank[l] != channel || req_addr[l] >= 9'(WORK_BASE)) begin
          $display("lane %0d: bad request bank %0d address %0d", l, req_bank[l], req_addr[l]);
          errors++;
        end
        if (bank_used[req_bank[l]]) begin
          $display("two requests on bank %0d in cycle %0d", req_bank[l], cycle);
          errors++;
        end
        bank_used[req_bank[l]] = 1'b1;
        due = (cycle + latency - 1) % 16;
        return_valid[l][due] = 1'b1;
        return_data[l][due] = memory[req_bank[l]][req_addr[l]];
        reads[l]++;
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      rdata_valid[l] <= return_valid[l][(cycle + 1) % 16];
      rdata[l] <= return_valid[l][(cycle + 1) % 16] ? return_data[l][(cycle + 1) % 16] : 64'hx;
      return_valid[l][(cycle + 1) % 16] = 1'b0;
    end
    cycle <= cycle + 1;
  end

  function automatic int window_words(int delay, int shift);
    int first;
    int words;
    first = delay + shift;
    words = 0;
    if (first <= 255) begin
      words = 128 - ((first < 0 ? 0 : first) / 2);
    end
    return words + (delay + 1) / 2;
  endfunction

  // one run of every lane on one channel
  int run_cycles_max = 0;
  int runs = 0;
  int checks = 0;

  task automatic run_case(int bank, int previous, int current, int shift, int delays [N_LANES], logic valids [N_LANES], int expected [N_LANES][2]);
    int expected_words;
    int started;
    logic finished [N_LANES];
    int done_cycle [N_LANES];
    // stimulus changes and outputs are sampled on the falling edge
    @(negedge clk);
    channel = 3'(bank);
    slot_prev = 2'(previous);
    slot_cur = 2'(current);
    corr = 2'(shift);
    for (int l = 0; l < N_LANES; l++) begin
      lane_valid[l] = valids[l];
      lane_delay[l] = 8'(delays[l]);
      reads[l] = 0;
      finished[l] = 1'b0;
    end
    start = 1'b1;
    started = int'(cycle);
    @(negedge clk);
    start = 1'b0;
    forever begin
      for (int l = 0; l < N_LANES; l++) begin
        if (done[l]) begin
          finished[l] = 1'b1;
          done_cycle[l] = int'(cycle) - started;
        end
      end
      if (finished.and()) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    runs++;
    for (int l = 0; l < N_LANES; l++) begin
      expected_words = 0;
      if (valids[l]) begin
        expected_words = window_words(delays[l], shift);
        if (done_cycle[l] > run_cycles_max) begin
          run_cycles_max = done_cycle[l];
        end
      end else if (done_cycle[l] != 1) begin
        $display("lane %0d without delay: done %0d cycles after start", l, done_cycle[l]);
        errors++;
      end
      checks++;
      if (y_i[l] != 16'(expected[l][0]) || y_q[l] != 16'(expected[l][1]) || out_valid[l] != valids[l] || reads[l] != expected_words || busy[l]) begin
        errors++;
        $display("MISMATCH lane %0d bank %0d d %0d s %0d valid %0d reads %0d/%0d", l, bank, delays[l], shift, valids[l], reads[l], expected_words);
        $display("  got %0d %0d, expected %0d %0d", y_i[l], y_q[l], expected[l][0], expected[l][1]);
      end
    end
  endtask

  // watchdog
  initial begin
    #1ms;
    $display("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  logic [63:0] vectors [VECTOR_WORDS];

  initial begin
    int delays [N_LANES];
    logic valids [N_LANES];
    int expected [N_LANES][2];
    int case_count;
    int base;
    logic [63:0] control;
    logic [127:0] results;
    $readmemh("tests/cases/path_lane_vectors.hex", vectors);
    case_count = int'(vectors[0]);
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 384; w++) begin
        memory[b][w] = vectors[1 + b * 384 + w];
      end
    end
    for (int l = 0; l < N_LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_delay[l] = 8'd0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < case_count; i++) begin
      base = 1 + MEMORY_WORDS + 3 * i;
      control = vectors[base];
      results = {vectors[base + 2], vectors[base + 1]};
      for (int l = 0; l < N_LANES; l++) begin
        valids[l] = control[24 + l];
        delays[l] = int'(control[32 + 8 * l +: 8]);
        expected[l][0] = int'(signed'(results[32 * l + 16 +: 16]));
        expected[l][1] = int'(signed'(results[32 * l +: 16]));
      end
      latency = int'(control[14:12]);
      slot_offset = int'(control[18:16]);
      run_case(int'(control[2:0]), int'(control[5:4]), int'(control[7:6]), int'(signed'(control[9:8])), delays, valids, expected);
    end

    $display("FIGURE lane_cycles %0d", run_cycles_max);
    $display("path_lane: %0d runs, %0d lane results checked, %0d errors", runs, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
