// Unit testbench of bank_array: access rule, read latency, data and write masks
`timescale 1ns / 1ps

module bank_array_tb;
  import duckweed_pkg::*;

  localparam real PERIOD_NS = 8.51;
  localparam int MIXED_CONFIGS = NUM_BANKS;
  localparam int CONFIG_CYCLES = 96;
  localparam int WATCHDOG_CYCLES = 20000;

  // Reads in flight are kept in a ring per requester, not in an array of
  // queues. For an array whose size is not a power of two (NUM_REQ = 3),
  // the code from Verilator 5.046 runs push_back and pop_front on a
  // temporary that is not loaded from the addressed queue, so entries are lost.
  localparam int PENDING_DEPTH = 8;

  typedef struct packed {
    logic [31:0] issue;
    logic [2:0]  bank;
    logic [8:0]  addr;
    logic [63:0] expected;
  } read_entry_t;

  typedef struct packed {
    logic [31:0] issue;
    logic [1:0]  requester;
    logic [8:0]  addr;
  } write_entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [2:0]                          slot_cycle;
  logic [NUM_REQ-1:0]                  req_valid;
  logic [NUM_WRITERS-1:0]              req_write;
  logic [NUM_REQ-1:0][2:0]             req_bank;
  logic [NUM_REQ-1:0][8:0]             req_addr;
  logic [NUM_WRITERS-1:0][63:0]        req_wdata;
  logic [NUM_WRITERS-1:0][1:0]         req_wmask;
  logic [NUM_REQ-1:FIRST_READER][63:0] rdata;
  logic [NUM_REQ-1:FIRST_READER]       rdata_valid;

  bank_array dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_cycle  (slot_cycle),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wmask   (req_wmask),
    .rdata       (rdata),
    .rdata_valid (rdata_valid)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // bench state
  logic [63:0]  ref_mem [NUM_BANKS][BANK_WORDS];
  read_entry_t  pending [NUM_REQ][PENDING_DEPTH];
  int           pending_head [NUM_REQ];
  int           pending_count [NUM_REQ];
  int           cycle;
  int           errors;
  int           reads_checked;
  int           writes_issued;
  int           latency_min [NUM_REQ][NUM_BANKS];
  int           latency_max [NUM_REQ][NUM_BANKS];
  int           latency_count [NUM_REQ][NUM_BANKS];
  int           bank_reads [NUM_BANKS];
  write_entry_t write_ring [NUM_BANKS][PENDING_DEPTH];
  int           write_pushed [NUM_BANKS];
  int           write_popped [NUM_BANKS];
  int           write_latency_min [NUM_WRITERS][NUM_BANKS];
  int           write_latency_max [NUM_WRITERS][NUM_BANKS];
  int           write_latency_count [NUM_WRITERS][NUM_BANKS];
  int           bank_writes [NUM_BANKS];
  int           mask_writes [4];
  int           raw_checks;
  int           break_mode;
  logic         break_done;

  // phase: 0 reset, 1 fill, 2 mixed traffic, 3 drain
  int           phase;
  int           fill_count;
  int           fill_addr [NUM_BANKS];
  int           config_index;
  int           config_cycle;
  int           directed_step;
  logic [8:0]   directed_addr;
  logic         writer_wrote_owner_bank;
  logic [8:0]   writer_addr;

  function automatic string requester_name(int requester);
    if (requester == REQ_W) return "W";
    if (requester == REQ_S) return "S";
    return $sformatf("L%0d", requester - REQ_L0);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] merge(logic [63:0] old_word, logic [63:0] new_word, logic [1:0] mask);
    logic [63:0] result;
    result = old_word;
    if (mask[0]) result[31:0] = new_word[31:0];
    if (mask[1]) result[63:32] = new_word[63:32];
    return result;
  endfunction

  // next-cycle request of one requester
  logic [NUM_REQ-1:0]       next_valid;
  logic [NUM_REQ-1:0]       next_write;
  logic [NUM_REQ-1:0][2:0]  next_bank;
  logic [NUM_REQ-1:0][8:0]  next_addr;
  logic [NUM_REQ-1:0][63:0] next_wdata;
  logic [NUM_REQ-1:0][1:0]  next_wmask;

  task automatic plan(int requester, logic write, int bank, int addr, logic [63:0] wdata, logic [1:0] wmask);
    next_valid[requester] = 1'b1;
    next_write[requester] = write;
    next_bank[requester] = 3'(bank);
    next_addr[requester] = 9'(addr);
    next_wdata[requester] = wdata;
    next_wmask[requester] = write ? wmask : 2'b00;
  endtask

  // issue: the reference memory follows the order of R0
  task automatic issue(int issue_cycle);
    read_entry_t entry;
    for (int requester = 0; requester < NUM_REQ; requester++) begin
      if (next_valid[requester]) begin
        if (next_write[requester]) begin
          ref_mem[next_bank[requester]][next_addr[requester]] =
            merge(ref_mem[next_bank[requester]][next_addr[requester]], next_wdata[requester], next_wmask[requester]);
          bank_writes[next_bank[requester]]++;
          mask_writes[next_wmask[requester]]++;
          writes_issued++;
          write_ring[next_bank[requester]][write_pushed[next_bank[requester]] % PENDING_DEPTH] =
            '{issue: 32'(issue_cycle), requester: 2'(requester), addr: next_addr[requester]};
          write_pushed[next_bank[requester]]++;
        end else begin
          entry.issue = 32'(issue_cycle);
          entry.bank = next_bank[requester];
          entry.addr = next_addr[requester];
          entry.expected = ref_mem[next_bank[requester]][next_addr[requester]];
          if (pending_count[requester] == PENDING_DEPTH) begin
            $display("ERROR cycle %0d: requester %s has more than %0d reads in flight",
                     issue_cycle, requester_name(requester), PENDING_DEPTH);
            errors++;
          end else begin
            pending[requester][(pending_head[requester] + pending_count[requester]) % PENDING_DEPTH] = entry;
            pending_count[requester]++;
          end
          bank_reads[next_bank[requester]]++;
        end
      end
    end
  endtask

  // requester traffic, planned one cycle ahead like an R0 register
  always @(posedge clk) begin
    int next_slot;
    int writer_bank;
    int owner_bank;
    int lane_bank;
    int lane_phase;
    logic [63:0] word;

    next_valid = '0;
    next_write = '0;
    next_bank = '0;
    next_addr = '0;
    next_wdata = '0;
    next_wmask = '0;
    next_slot = (int'(slot_cycle) + 1) % 8;
    writer_bank = (8 - next_slot) % 8;

    if (phase == 1) begin
      // fill every word through W
      if (fill_addr[writer_bank] < BANK_WORDS) begin
        plan(REQ_W, 1'b1, writer_bank, fill_addr[writer_bank], random_word(), 2'b11);
        fill_addr[writer_bank]++;
        fill_count++;
      end
      if (fill_count == NUM_BANKS * BANK_WORDS) begin
        phase = 2;
        config_index = 0;
        config_cycle = 0;
        directed_step = 0;
      end
    end else if (phase == 2) begin
      // search owns one bank, the lanes another, W takes its cycle on all
      owner_bank = config_index;
      lane_bank = (config_index + 3) % NUM_BANKS;
      if (writer_wrote_owner_bank && ((owner_bank + next_slot) % 8 != 0)) begin
        // read right after W's write to the same word
        plan(REQ_S, 1'b0, owner_bank, writer_addr, '0, 2'b00);
        raw_checks++;
      end else if ((owner_bank + next_slot) % 8 != 0) begin
        word = random_word();
        case (directed_step)
          0: plan(REQ_S, 1'b1, owner_bank, directed_addr, word, 2'b11);
          1: plan(REQ_S, 1'b1, owner_bank, directed_addr, word, 2'b01);
          2: plan(REQ_S, 1'b0, owner_bank, directed_addr, '0, 2'b00);
          3: plan(REQ_S, 1'b1, owner_bank, directed_addr, word, 2'b10);
          4: plan(REQ_S, 1'b0, owner_bank, directed_addr, '0, 2'b00);
          default: begin
            if ($urandom_range(0, 2) == 0) begin
              plan(REQ_S, 1'b1, owner_bank, $urandom_range(0, BANK_WORDS - 1), word, 2'($urandom_range(1, 3)));
            end else begin
              plan(REQ_S, 1'b0, owner_bank, $urandom_range(0, BANK_WORDS - 1), '0, 2'b00);
            end
          end
        endcase
        directed_step++;
      end
      writer_wrote_owner_bank = 1'b0;

      lane_phase = (lane_bank + next_slot) % 8;
      if (lane_phase != 0) begin
        plan(REQ_L0 + (lane_phase - 1) % N_LANES, 1'b0, lane_bank, $urandom_range(0, BANK_WORDS - 1), '0, 2'b00);
      end

      // W only writes; it leaves half of its cycles idle
      if ($urandom_range(0, 1) == 0) begin
        plan(REQ_W, 1'b1, writer_bank, $urandom_range(0, BANK_WORDS - 1), random_word(), 2'b11);
        if (writer_bank == owner_bank) begin
          writer_wrote_owner_bank = 1'b1;
          writer_addr = next_addr[REQ_W];
        end
      end

      // deliberate violations, for the runs that must fail
      if (break_mode != 0 && !break_done && config_index == 2 && config_cycle > 40) begin
        if (break_mode == 1 && (owner_bank + next_slot) % 8 == 0) begin
          next_valid[REQ_W] = 1'b0;
          plan(REQ_S, 1'b0, owner_bank, 0, '0, 2'b00);
          $display("break: S requests bank %0d in the W cycle of slot %0d", owner_bank, next_slot);
          break_done = 1'b1;
        end else if (break_mode == 2 && lane_phase != 0 && (owner_bank + next_slot) % 8 != 0) begin
          plan(REQ_S, 1'b0, lane_bank, 0, '0, 2'b00);
          $display("break: S and a lane request bank %0d in one cycle", lane_bank);
          break_done = 1'b1;
        end else if (break_mode == 3) begin
          plan(REQ_W, 1'b0, writer_bank, 0, '0, 2'b00);
          $display("break: W reads bank %0d", writer_bank);
          break_done = 1'b1;
        end
      end

      config_cycle++;
      if (config_cycle == CONFIG_CYCLES) begin
        config_cycle = 0;
        config_index++;
        directed_step = 0;
        directed_addr = 9'($urandom_range(0, BANK_WORDS - 1));
        if (config_index == MIXED_CONFIGS) phase = 3;
      end
    end

    if (rst_n) begin
      issue(cycle + 1);
    end
    req_valid <= next_valid;
    req_write <= next_write[NUM_WRITERS-1:0];
    req_bank <= next_bank;
    req_addr <= next_addr;
    req_wdata <= next_wdata[NUM_WRITERS-1:0];
    req_wmask <= next_wmask[NUM_WRITERS-1:0];
  end

  // X5 registers: check data and latency
  always @(posedge clk) begin
    read_entry_t entry;
    int latency;
    if (rst_n) begin
      for (int requester = FIRST_READER; requester < NUM_REQ; requester++) begin
        if (rdata_valid[requester]) begin
          if (pending_count[requester] == 0) begin
            $display("ERROR cycle %0d: requester %s got data without a read", cycle, requester_name(requester));
            errors++;
          end else begin
            entry = pending[requester][pending_head[requester]];
            pending_head[requester] = (pending_head[requester] + 1) % PENDING_DEPTH;
            pending_count[requester]--;
            latency = cycle + 1 - int'(entry.issue);
            if (latency < latency_min[requester][entry.bank]) latency_min[requester][entry.bank] = latency;
            if (latency > latency_max[requester][entry.bank]) latency_max[requester][entry.bank] = latency;
            latency_count[requester][entry.bank]++;
            reads_checked++;
            if (rdata[requester] !== entry.expected) begin
              $display("ERROR cycle %0d: requester %s bank %0d word %0d read %h, expected %h",
                       cycle, requester_name(requester), entry.bank, entry.addr, rdata[requester], entry.expected);
              errors++;
            end
          end
        end
      end
    end
    cycle <= cycle + 1;
  end

  // macro enables, counted at the macro pins
  int macro_enables [NUM_BANKS];
  int macro_reads [NUM_BANKS];
  int macro_writes [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_pins
    int enables;
    int reads;
    int writes;

    initial begin
      enables = 0;
      reads = 0;
      writes = 0;
    end

    always @(posedge clk) begin
      write_entry_t write;
      int latency;
      if (dut.g_bank[bank].u_bank.u_sram.enable) enables++;
      if (dut.g_bank[bank].u_bank.u_sram.read_enable) reads++;
      if (dut.g_bank[bank].u_bank.u_sram.write_enable) writes++;

      // write latency: the cycle that the write holds the macro pins, counted
      // like the read latency from the cycle of the request in R0
      if (dut.g_bank[bank].u_bank.u_sram.write_enable) begin
        if (write_popped[bank] == write_pushed[bank]) begin
          $display("ERROR cycle %0d: bank %0d write at the macro pins without a request", cycle, bank);
          errors++;
        end else begin
          write = write_ring[bank][write_popped[bank] % PENDING_DEPTH];
          write_popped[bank]++;
          latency = cycle - int'(write.issue);
          if (latency < write_latency_min[write.requester][bank]) write_latency_min[write.requester][bank] = latency;
          if (latency > write_latency_max[write.requester][bank]) write_latency_max[write.requester][bank] = latency;
          write_latency_count[write.requester][bank]++;
          if (dut.g_bank[bank].u_bank.u_sram.address !== write.addr) begin
            $display("ERROR cycle %0d: bank %0d write at the macro pins to word %0d, requested word %0d",
                     cycle, bank, dut.g_bank[bank].u_bank.u_sram.address, write.addr);
            errors++;
          end
        end
      end
      if (dut.g_bank[bank].u_bank.u_sram.read_enable && dut.g_bank[bank].u_bank.u_sram.write_enable) begin
        $display("ERROR cycle %0d: bank %0d read and write enable together", cycle, bank);
        errors++;
      end
      if (dut.g_bank[bank].u_bank.u_sram.enable !==
          (dut.g_bank[bank].u_bank.u_sram.read_enable | dut.g_bank[bank].u_bank.u_sram.write_enable)) begin
        $display("ERROR cycle %0d: bank %0d memory enable without an access", cycle, bank);
        errors++;
      end
    end

    assign macro_enables[bank] = enables;
    assign macro_reads[bank] = reads;
    assign macro_writes[bank] = writes;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the bench did not finish in %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string row;

    errors = 0;
    cycle = 0;
    reads_checked = 0;
    writes_issued = 0;
    raw_checks = 0;
    fill_count = 0;
    phase = 0;
    break_done = 1'b0;
    writer_wrote_owner_bank = 1'b0;
    directed_addr = 9'd17;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_addr[bank] = 0;
      bank_reads[bank] = 0;
      write_pushed[bank] = 0;
      write_popped[bank] = 0;
      for (int writer = 0; writer < NUM_WRITERS; writer++) begin
        write_latency_min[writer][bank] = 1000;
        write_latency_max[writer][bank] = 0;
        write_latency_count[writer][bank] = 0;
      end
      bank_writes[bank] = 0;
      for (int word = 0; word < BANK_WORDS; word++) ref_mem[bank][word] = 'x;
      for (int requester = 0; requester < NUM_REQ; requester++) begin
        latency_min[requester][bank] = 1000;
        latency_max[requester][bank] = 0;
        latency_count[requester][bank] = 0;
      end
    end
    for (int requester = 0; requester < NUM_REQ; requester++) begin
      pending_head[requester] = 0;
      pending_count[requester] = 0;
    end
    for (int mask = 0; mask < 4; mask++) mask_writes[mask] = 0;
    if (!$value$plusargs("break=%d", break_mode)) break_mode = 0;

    // reset, then traffic
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    phase = 1;
    wait (phase == 3);
    repeat (BANK_LATENCY + 4) @(posedge clk);

    // every read returned
    for (int requester = 0; requester < NUM_REQ; requester++) begin
      if (pending_count[requester] != 0) begin
        $display("ERROR requester %s: %0d reads never returned", requester_name(requester), pending_count[requester]);
        errors++;
      end
    end

    // macro pins saw exactly the issued accesses
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (macro_reads[bank] != bank_reads[bank] || macro_writes[bank] != bank_writes[bank]
          || macro_enables[bank] != bank_reads[bank] + bank_writes[bank]) begin
        $display("ERROR bank %0d: macro saw %0d reads, %0d writes, %0d enables; issued %0d reads, %0d writes",
                 bank, macro_reads[bank], macro_writes[bank], macro_enables[bank], bank_reads[bank], bank_writes[bank]);
        errors++;
      end
    end

    // latency of every reader to every bank
    for (int requester = FIRST_READER; requester < NUM_REQ; requester++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (latency_count[requester][bank] == 0) begin
          $display("ERROR requester %s never read bank %0d", requester_name(requester), bank);
          errors++;
        end else if (latency_min[requester][bank] != BANK_LATENCY || latency_max[requester][bank] != BANK_LATENCY) begin
          $display("ERROR requester %s bank %0d: latency %0d to %0d cycles, expected %0d", requester_name(requester),
                   bank, latency_min[requester][bank], latency_max[requester][bank], BANK_LATENCY);
          errors++;
        end
        $display("latency %s %0d %0d", requester_name(requester), bank, latency_max[requester][bank]);
      end
    end

    $display("");
    $display("read latency, cycles from R0 to X5 (reads measured)");
    row = "requester";
    for (int bank = 0; bank < NUM_BANKS; bank++) row = {row, $sformatf("  bank%0d", bank)};
    $display("%s", row);
    for (int requester = FIRST_READER; requester < NUM_REQ; requester++) begin
      row = $sformatf("%-9s", requester_name(requester));
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        row = {row, $sformatf("  %1d (%2d)", latency_max[requester][bank], latency_count[requester][bank])};
      end
      $display("%s", row);
    end
    $display("");

    for (int requester = FIRST_READER; requester < NUM_REQ; requester++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        $display("FIGURE latency_%s_%0d %0d", requester_name(requester), bank, latency_max[requester][bank]);
      end
    end

    // write latency of every writer to every bank
    $display("");
    $display("write latency, cycles from R0 to the write at the macro pins, minimum-maximum (writes measured)");
    row = "requester";
    for (int bank = 0; bank < NUM_BANKS; bank++) row = {row, $sformatf("  bank%0d     ", bank)};
    $display("%s", row);
    for (int writer = 0; writer < NUM_WRITERS; writer++) begin
      row = $sformatf("%-9s", requester_name(writer));
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        row = {row, $sformatf("  %1d-%1d (%4d)", write_latency_min[writer][bank], write_latency_max[writer][bank],
                              write_latency_count[writer][bank])};
      end
      $display("%s", row);
    end
    $display("");
    for (int writer = 0; writer < NUM_WRITERS; writer++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (write_latency_count[writer][bank] == 0) begin
          $display("ERROR requester %s never wrote bank %0d", requester_name(writer), bank);
          errors++;
        end else if (write_latency_min[writer][bank] != write_latency_max[writer][bank]) begin
          $display("ERROR requester %s bank %0d: write latency %0d to %0d cycles, not fixed", requester_name(writer),
                   bank, write_latency_min[writer][bank], write_latency_max[writer][bank]);
          errors++;
        end
        $display("FIGURE write_latency_%s_%0d %0d", requester_name(writer), bank, write_latency_max[writer][bank]);
      end
    end

    if (mask_writes[1] == 0 || mask_writes[2] == 0 || raw_checks == 0) begin
      $display("ERROR coverage: half-word writes %0d and %0d, reads after a W write %0d",
               mask_writes[1], mask_writes[2], raw_checks);
      errors++;
    end
    if (break_mode != 0) begin
      $display("ERROR break=%0d: the crossbar assertion did not fire", break_mode);
      errors++;
    end

    $display("writes %0d (low half %0d, high half %0d), reads checked %0d, reads right after a W write %0d, errors %0d",
             writes_issued, mask_writes[1], mask_writes[2], reads_checked, raw_checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
