`timescale 1ns / 1ps
// Start-up with an arrival earlier than the strongest one (case early_arrival):
// path A at bin 236 of block 0, path B 36 samples later, B the strongest
// arrival on channel 4. Every packet must equal the model's, and every
// decision made while lock is high must equal the data sent.
module early_arrival_tb;

  `include "chip_ports.svh"

  // about 16 packets follow lock in the case
  localparam int LOCKED_PACKETS_MIN = 14;

  initial begin : main
    string name;
    logic [15:0] status;
    int symbol;
    int locked;
    int right;
    int right_before;
    int right_after;

    bench_name = "early_arrival";
    name = "early_arrival";
    void'($value$plusargs("case=%s", name));
    start_case(name, 40.0 * BLOCK_NS);

    // the whole stream, then its last packets
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS + BLOCK_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // (a) every packet as the model gives it
    if (packet_count != case_packets) begin
      fail($sformatf("%0d packets, the model gives %0d", packet_count, case_packets));
    end
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      if (packets[index] !== expected_packets[index]) begin
        fail($sformatf("packet %0d is 0x%04h, expected 0x%04h", index, packets[index], expected_packets[index]));
      end
    end

    // (b) every decision after lock equals the data sent; the symbol before
    // and after are counted to show a decision one symbol apart
    locked = 0;
    right = 0;
    right_before = 0;
    right_after = 0;
    for (int index = 0; index < packet_count; index++) begin
      if (!packet_locked[index]) begin
        continue;
      end
      symbol = packet_symbol(index);
      if (symbol >= case_packets) begin
        fail($sformatf("packet %0d decides symbol %0d, beyond the case", index, symbol));
        continue;
      end
      locked++;
      if (decided_bits(packets[index]) == sent_symbols[symbol][1:0]) begin
        right++;
      end else begin
        fail($sformatf("packet %0d (0x%04h) decides %02b, sent %02b", index, packets[index],
                       decided_bits(packets[index]), sent_symbols[symbol][1:0]));
      end
      if (symbol > 0 && decided_bits(packets[index]) == sent_symbols[symbol - 1][1:0]) begin
        right_before++;
      end
      if (symbol + 1 < case_packets && decided_bits(packets[index]) == sent_symbols[symbol + 1][1:0]) begin
        right_after++;
      end
    end
    $display("decisions after lock: %0d of %0d equal the data sent (the symbol before %0d, after %0d)",
             right, locked, right_before, right_after);
    if (locked < LOCKED_PACKETS_MIN) begin
      fail($sformatf("%0d packets after lock, at least %0d expected", locked, LOCKED_PACKETS_MIN));
    end

    // lock held, no overflow or overrun
    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h, lock %0b, %0d rises and %0d falls", status, lock, lock_rises, lock_falls);
    if (lock !== 1'b1 || lock_falls != 0) begin
      fail("lock not held to the end");
    end
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
