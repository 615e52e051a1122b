`timescale 1ns / 1ps
// Lock under drift (case drift_lock): one arrival on channels 0 to 3 and one
// 105.5 samples later on channels 4 to 7, every delay moving earlier by 1/512
// sample a sample, so that the timing loop repeats a sample about every second
// block and a held delay then stands two bins from its own arrival's confirmed
// pick. The bench drives the case's ADC stream and registers at the ports.
// Every packet must equal the model's. Lock must rise once, within
// LOCK_BLOCKS block periods of the release of rst_n, and not fall again, so
// it is high at the last packet; every decision after the rise must equal the
// data sent. No overflow or overrun.
module drift_lock_tb;

  `include "chip_ports.svh"

  // Lock bound in block periods from the release of rst_n. Acquisition
  // searches block 0 while block 1 comes in and slips up to 255 samples at
  // the start of block 2, which is searched without lanes: 4. The first
  // decisions with a reference, and six compared blocks of every held
  // arrival after them: 8 more. A held arrival that steps two bins after a
  // timing correction gives its channel two blocks without a decision, for
  // each of up to four such steps: 8 more. The block in which the detector
  // raises lock: 1 more, so 21. Three blocks of margin.
  localparam int LOCK_BLOCKS = 24;

  // The case gives 40 blocks and a packet in each from block 5; a rise at the
  // bound leaves about 16 packets, and at least 14 must follow it.
  localparam int LOCKED_PACKETS_MIN = 14;

  initial begin : main
    string name;
    logic [15:0] status;
    int symbol;
    int checked;
    int right;

    name = "drift_lock";
    void'($value$plusargs("case=%s", name));
    bench_name = {"drift_lock ", name};
    start_case(name, 44.0 * BLOCK_NS);

    // the whole stream, then its last packets
    adc_wait_end(real'(case_words) * ADC_PERIOD_NS + BLOCK_NS);
    wait_packets(case_packets, 2.0 * BLOCK_NS);
    wait_cycles(2000);

    // Lock rises once and stays high, as in the model (block 15 to the end),
    // so the one rise that chip_ports.svh records is the first.
    $display("lock: %0d rises, %0d falls", lock_rises, lock_falls);
    if (lock_rises == 0) begin
      fail($sformatf("lock never rose, limit %0d block periods after reset", LOCK_BLOCKS));
    end else if (lock_rises != 1 || lock_falls != 0) begin
      fail($sformatf("lock rose %0d times and fell %0d times, the model raises it once and holds it", lock_rises,
                     lock_falls));
    end else begin
      $display("lock rose at %0.1f us, %0.1f block periods after reset", lock_rise_time / 1000.0,
               (lock_rise_time - release_time) / BLOCK_NS);
      if (lock_rise_time - release_time > LOCK_BLOCKS * BLOCK_NS) begin
        fail($sformatf("lock rose %0.1f block periods after reset, limit %0d",
                       (lock_rise_time - release_time) / BLOCK_NS, LOCK_BLOCKS));
      end
    end

    // every packet as the model gives it
    if (packet_count != case_packets) begin
      fail($sformatf("%0d packets, the model gives %0d", packet_count, case_packets));
    end
    for (int index = 0; index < packet_count && index < case_packets; index++) begin
      if (packets[index] !== expected_packets[index]) begin
        fail($sformatf("packet %0d is 0x%04h, expected 0x%04h", index, packets[index], expected_packets[index]));
      end
    end
    if (packet_count == 0 || !packet_locked[packet_count - 1]) begin
      fail("lock low at the last packet");
    end

    // Every decision after the rise equals the data sent. The case has a
    // packet in every block from the first, so the symbol of a packet is
    // counted in block periods from the first packet.
    checked = 0;
    right = 0;
    for (int index = 0; index < packet_count; index++) begin
      if (lock_rises == 0 || packet_times[index] < lock_rise_time) begin
        continue;
      end
      symbol = packet_symbol(index);
      checked++;
      if (symbol >= case_packets) begin
        fail($sformatf("packet %0d decides symbol %0d, beyond the case", index, symbol));
      end else if (decided_bits(packets[index]) == sent_symbols[symbol][1:0]) begin
        right++;
      end else begin
        fail($sformatf("packet %0d (0x%04h) decides %02b, sent %02b", index, packets[index],
                       decided_bits(packets[index]), sent_symbols[symbol][1:0]));
      end
    end
    $display("%0d packets; decisions after lock: %0d of %0d equal the data sent", packet_count, right, checked);
    if (checked < LOCKED_PACKETS_MIN) begin
      fail($sformatf("%0d packets after lock, at least %0d expected", checked, LOCKED_PACKETS_MIN));
    end

    spi_read(REG_STATUS, status);
    $display("STATUS 0x%04h, lock %0b", status, lock);
    if ((status & (STATUS_OVERFLOW | STATUS_OVERRUN)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h shows overflow or overrun", status));
    end
    finish_bench();
  end

endmodule
