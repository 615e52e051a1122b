Verification plan
=================

The top-level testbench (``tb/duckweed_tb.sv``, module ``duckweed_tb``)
checks the chip at its ports only. It instantiates ``duckweed_chip`` once as
``dut``, drives the ADC bus, the SPI bus and the resets as the board would, and
compares every output packet with the reference model's cases in
``tests/cases/``. It was written from the specification and the interface
specification, not from the RTL. It runs in Verilator (``--binary --timing``),
one run per ``+test=NAME``, and its last line is ``BENCH PASS`` or
``BENCH FAIL``. Unit benches in ``tb/unit/`` cover what the ports cannot
reach, such as the bank latency of every requester that reads (the search and the lanes; the input writer only writes).
Regression benches in ``tb/regress/`` drive the same ports with inputs that
the top-level bench does not give, one bench for each fault that such input
showed (section Regression benches).

How the bench drives the chip
-----------------------------

============  ================================================================
port          bench behaviour
============  ================================================================
clk_core      period from ``+period_ns`` (8.51 ns in sign-off)
rst_n         high for 200 ns from the start of a run, then low for 140 ns,
              the minimum of the specification; low for 140 ns where a run
              resets the chip
adc_clk       31.25 ns, or 31.06 ns in ``workload``; free-running, also while
              the stream is idle
adc_data,     a word is launched on each rising edge and changes 12 ns after
adc_frame     it, the latest the board timing allows (a quarter period at the
              fast rates of ``overflow``); idle words are 0 with
              ``adc_frame`` low
spi_*         mode 0 at 50 ns, MOSI changing 10 ns after the falling edge,
              CS_n rising on the last falling edge unless a run says otherwise,
              at least 50 ns high between frames; the first frame after
              ``rst_n`` starts at the SPI reset recovery time, 60 ns after
              ``rst_n`` rises (in ``resets``, 0.5 ns after the sixth rising
              edge of ``clk_core``)
spi_miso      a weak bench driver on the net: a released pin follows it, a
              driven pin does not, so high impedance is checked by moving it
test_mode,    0
scan_en,
scan_in
============  ================================================================

The first 200 ns with ``rst_n`` high matter in a two-state simulator. A
register with an asynchronous reset is reset on the falling edge of its reset
net, and a net that is low from the start has none. Registers behind a stopped
clock gate, or on the SPI clock, would then keep their initial values through
the first reset. After 200 ns every reset synchroniser has released its
domain, so every reset net of the chip falls with ``rst_n``.

The model computes each case with the register values in the case's
``registers.hex``: THRESHOLD 0x0100, SOFT_SHIFT 20 and DOPPLER_SHIFT 8
(reference model document, Register defaults), except ``drift_fine`` with
SOFT_SHIFT 14. Every run that checks packets writes the values of its case
over SPI after the reset, starting at the SPI reset recovery time while the
first block comes in. The first search ends after that block and the first
decision several blocks later, so the writes are in place before THRESHOLD,
SOFT_SHIFT and DOPPLER_SHIFT are used.

A case stream starts at the third rising edge of ``adc_clk`` after the reset
that precedes it. The ADC interface takes a strobe word launched on the second
edge and loses one launched on the first (specification, section Resets); the
third edge is the one that the interface specification gives the board,
because it is served even when ``rst_n`` rises close to an ``adc_clk`` edge.
The ``resets`` run starts its case on the second edge.

Checks in every run
-------------------

* Packets: on each rising edge of ``out_clk`` the bench samples ``out_valid``,
  ``out_sop`` and ``out_data``. A packet is a byte with ``out_sop`` followed in
  the next ``out_clk`` cycle by a byte without it. Every packet must equal the
  next line of ``expected.hex``, in order; a missing, extra, cut or
  misordered packet fails. After the stream the bench waits 2,000 core cycles
  for stray packets.
* ``out_valid`` is low while ``rst_n`` is low.
* Output timing: ``out_clk`` has a period of four core cycles and rises with
  ``clk_core``. Every change of ``out_data``, ``out_valid`` or ``out_sop`` lies
  one core cycle (within 0.5 ns) after the last rising edge of ``out_clk``, and
  never within 8 ns of it.
* ``spi_miso`` is released while CS_n is high and driven during the reply of
  every read; the turnaround byte is low.
* ``irq`` stays low in every run that leaves IRQ_ENABLE at 0.
* At the end of a case: STATUS shows no overflow and no overrun, STATUS[4]
  equals the ``lock`` pin, STATUS[3] is set if and only if ``lock`` changed
  since the reset, and SYMBOLS equals the number of packets.
* A watchdog on simulated time ends a run that hangs.

Runs
----

Sign-off runs these twelve, each with ``+period_ns=8.51`` appended.

.. list-table::
   :header-rows: 1
   :widths: 16 50 20 14

   * - run
     - what it checks
     - specification
     - review finding
   * - ``+test=workload``
     - The ``workload`` case (12 blocks, three arrivals per channel) with the
       ADC clock at 31.06 ns, 7.3 core cycles per complex sample. Every packet,
       no overflow or overrun. Prints ``FIGURE search_cycles`` from SEARCH_MAX
       (at most 1,880; above the design target of 1,780 it prints a note) and
       ``FIGURE cycles_per_sample`` (at most 7.3). The power figure is taken
       from this run.
     - Throughput; interface, Registers
     - 5
   * - ``+test=spi``
     - Reset values of every register and of unlisted addresses by walking
       ones; read and write of the RW registers with four patterns and the
       unused bits reading 0; writes to RO, WO and unlisted addresses ignored;
       CONTROL reads 0; incomplete write frames of 0, 1, 7, 8, 9, 15, 16 and
       23 clocks and cut reads have no effect and the next frame is whole;
       CS_n rising on the last falling edge and back-to-back frames at the
       minimum CS_n high time, in ADC traffic, each access exactly once
       (values read back, ID and SYMBOLS unchanged); write frames at twenty
       phases across one core cycle; SEARCH_MAX set by a search and cleared by
       a write; STATUS bits set by a misplaced strobe (frame error) and by a
       burst at 5 ns per word (overflow), each IRQ_ENABLE bit steering
       ``irq``, write-one-to-clear bit by bit and a write of 0 clearing
       nothing; a frame dropped during a core reset counted in FRAMES_DROPPED
       and cleared by a write; configuration kept through the core reset;
       MISO released during ``rst_n`` with CS_n low; a write whose CS_n falls
       20 ns after ``rst_n`` rises, before the SPI reset recovery time, is
       ignored. In test mode, ``out_clk`` follows ``clk_core`` and a misplaced
       strobe clocked in on ``clk_core`` raises ``irq`` through the frame
       error bit (SPI itself runs on ``clk_core`` then).
     - interface, SPI, Registers, Where requests meet; Resets
     - 1, 14
   * - ``+test=resets +seed=7``
     - From a random point of the stream (chosen by the seed), ``rst_n`` for
       140 ns in mid-traffic, cutting an SPI write; its release is kept at
       least 1 ns from every rising edge of ``clk_core`` and ``adc_clk``, so
       that the edges counted from it are unambiguous. ``out_clk`` must first
       rise on the third ``clk_core`` edge after the release. An SPI read
       whose CS_n falls 0.5 ns after the sixth ``clk_core`` edge must return
       ID, and the cut write has no effect. A lone strobe word is launched on
       the first ``adc_clk`` edge after the release, which the ADC interface
       must lose, and the case is replayed from the second edge; STATUS[2]
       (frame error) must then read 0, which it would not if the lone strobe
       had been taken and cut by the case's first strobe. At a random point
       a core datapath reset alone, timed so that the last frame before it
       reaches the core inside the reset (FRAMES_DROPPED must read 1);
       DOPPLER reads 0 and
       ``lock`` is low; the case restarts in the first cycle after the reset.
       At a random point an ADC interface reset alone in the middle of a
       frame; that frame is sent again from its strobe in the first usable
       ADC cycle after the reset, so every packet must still match, and
       FRAMES_DROPPED stays 0. Then both resets together, and the last replay
       runs to its end. After each reset every packet is checked from the
       first line of ``expected.hex``, so a packet before the first real
       symbol fails. SYMBOLS advances by the number of packets.
     - Resets; interface, Where requests meet
     - 6
   * - ``+test=overflow``
     - Three blocks at 16 ns per word, faster than eight searches can follow
       (at least 8 x 1,024 cycles by the access rule against a block every
       7,700 cycles) while the FIFO keeps up: STATUS shows overrun without
       overflow, ``irq`` follows IRQ_ENABLE, write-one-to-clear works. Then
       words at 5 ns, faster than the core clock: overflow and ``irq``. After
       both soft resets, 251 frames at 31.25 ns and four bursts of two frames
       at 4.0 to 2.5 ns per word: each burst overflows in its second frame
       (32 words arrive while the core takes fewer than 16, and 16 always
       fit), so the block must lack exactly one frame, seen as SEARCH_MAX
       still 0, until one more frame completes it. Then both soft resets and
       the case at 31.25 ns: every packet, no new status.
     - Block pipeline; interface, Registers
     - 5
   * - ``+test=drift``
     - Timing drift that grows and then shrinks, with drops and repeats.
       Every lane window straddles the corrected boundary, because the one
       lane holds each channel's first arrival near bin 16. Then, after a
       chip reset, ``drift_fine``: a delay that shrinks from the start, with
       repeats in blocks 5, 7, 9 and 11, at SOFT_SHIFT 14. There the soft
       values resolve the repeated sample, which moves ``z`` by about 0.4 %:
       with that sample taken as 0 the model gives 7 of the 8 packets
       differently.
     - Path lane; Dechirp (timing corrections); Acquisition and tracking
     - 2, 4
   * - ``+test=doppler_step``
     - A carrier offset step from 0.01 to 0.07 bin at block 6.
     - Dechirp; Doppler loop
     - 4
   * - ``+test=delay_limit``
     - Channels that hold an echo 223 samples after the first arrival (bin
       239) and channels that hold their strongest arrival 224 samples after
       it (bin 240, the end of the supported spread). After a repeat they hold
       bins 17, 240 and 241, whose lanes integrate with valid references, and
       the repeat and a drop fall inside these windows. With
       the first arrival at bin 18 the echo 224 samples after it is picked at
       bin 242 while ``dmin`` is 17, which does not mark an arrival before the
       origin and is never held. Lock rises at block 10 with the arrivals at
       bins 240 and 241 held, each compared in six blocks.
     - Peak picking
     - 2
   * - ``+test=phase_flip``
     - Arrivals at bins 16 and 128, the echo the stronger on channels 4 to 7,
       with a 135 or 225 degree turn in every symbol, so the split-peak rule
       must hold bin 128.
     - Peak picking (split peaks)
     - 3
   * - ``+test=startup_phase``
     - The first arrival in bin 236 at start and an echo 36 samples later.
       Then, after a chip reset, ``startup_aligned``: the first arrival
       already in bin 16 at start, so acquisition asks for no slip, and the
       block between acquisition and tracking must still be left out; searched
       as a tracking block it would give one packet more.
     - Acquisition and tracking
     - 11
   * - ``+test=startup_single``
     - A single arrival in bin 245 at start. After the case, six blocks of
       silent frames: after four blocks without a pick ``lock`` falls and the
       detector returns to acquisition. The packets of the first silent blocks
       still carry the case's last block, so they are counted (at most four)
       and not compared.
     - Acquisition and tracking
     - 11
   * - ``+test=channel_phase``
     - Channel phases 45 degrees apart over the full circle.
     - Signal and symbols (differential decisions)
     - 12
   * - ``+test=out_timing +case=startup_spread``
     - The ``startup_spread`` case at 31.25 ns, reporting the range of output
       change times after ``out_clk`` and failing if no output changed. The
       channels' first picks lie at bins 14 (channels 0 to 2), 230 and 200
       (channel 7 alone), so only the last row of the earliest-pick compare
       finds bin 200, the one to slip to bin 16. With channel 0's pick
       acquired instead, every packet differs.
     - Clocks; interface, Output bus; Acquisition and tracking
     - 13, 30

The case runs (``drift`` to ``out_timing``) each stream their case from
reset at 31.25 ns and check every packet and the end-of-case status above.
``drift`` and ``startup_phase`` then pull ``rst_n`` low for 140 ns and do the
same with their second case. The cases are described in the reference model
document, section Test cases. ``out_timing`` carried the ``workload`` case
until ``startup_spread`` was added. Sign-off takes at most twelve runs, and
``+test=workload`` still streams the workload case.

Regression benches
------------------

Each bench in ``tb/regress/`` is a module of its own that instantiates
``duckweed_chip`` as ``dut`` and drives its ports through the shared
``tb/regress/chip_ports.svh``, written from the interface specification: the
clocks as in the top-level bench, ``rst_n`` high for 200 ns and then low for
140 ns, the case's ADC words from the third rising edge of ``adc_clk`` after
the release (cut frames of the case as written; the bench can also cut a
frame: the next frame's strobe follows after K words), SPI mode 0 at 20 MHz
with CS_n rising on the last falling edge, the case's register values
written while the first block comes in, and packets captured on ``out_clk``
with the level of ``lock`` at their second byte. Decisions are checked
against ``symbols.hex`` of the case, the data sent for each of the model's
packets. In ``lost_samples +case=NAME`` and in ``wide_spread`` packet n
decides the symbol of the model's packet n, which holds because these runs
also require every packet to equal the model's. Elsewhere a packet is mapped
to its symbol by the block periods since the first packet, so a block
without a packet is seen as a gap. ``make regress`` builds each bench with
Verilator (``--binary --timing --assert``, ``-j 4``) on the RTL of
``design.json`` and the kit's pad, cell and SRAM models, and runs it once for
each entry of ``REGRESS_RUNS_NAME`` in the Makefile, 24 runs in all. A run
passes when its last line is ``BENCH PASS`` and its log holds no simulator
error; a failed assertion stops the run with ``%Error``, so it fails even
without the last line. ``make test`` runs ``regress`` as one of its checks.

.. list-table::
   :header-rows: 1
   :widths: 18 52 16 14

   * - run
     - what it checks
     - specification
     - case
   * - ``early_arrival +case=early_arrival``
     - From reset, path A in bin 236 and path B 36 samples later, B the
       strongest arrival (channel 4). Every packet equals ``expected.hex``
       (24), every decision made while ``lock`` is high equals the data sent,
       at least 14 such packets, ``lock`` held to the end, no overflow or
       overrun.
     - Acquisition and tracking
     - ``early_arrival``
   * - ``lost_samples +loss=control``
     - 0.4 block periods after ``lock`` rises, three writes of CONTROL =
       0x0002 back to back (1.275 us apart), the stream going on. ``lock``
       must be high at the end, have fallen at most once and, if it fell,
       risen again within 18 block periods of the first write: at most 6
       samples lost, 2 blocks to confirm the picks at the new bin, one
       correction a block seen two blocks after its request, lock three
       blocks after bin 15, and 5 blocks of margin. Packets before the loss
       equal ``expected.hex``; every decision equals the data sent, and at
       most two packets fewer than the case's 36.
     - Timing loop; Acquisition and tracking; interface, Resets
     - ``lost_samples``
   * - ``lost_samples +loss=cut``
     - As above, with three frames cut by the next strobe after 8 words,
       3 us apart, instead of the writes.
     - Timing loop; interface, ADC bus
     - ``lost_samples``
   * - ``lost_samples +case=loss_drift``
     - The case's stream as written: 4 frames missing at block 9.4 and the
       arrivals then drifting earlier by 1/640 sample a sample. Every packet
       equals ``expected.hex`` (35) and every decision the data sent;
       ``lock`` must have fallen at most once and, if it fell, risen again
       within 18 block periods of its fall and be high at the end; no
       overflow or overrun.
     - Timing loop; Acquisition and tracking
     - ``loss_drift``
   * - ``cut_frames +case=cut_frames``
     - The case's stream as written: from 0.4 block periods after ``lock``
       rises, 40 pairs of cut frames (frame f cut by the next strobe after 9
       words, f + 1 after 2, then 40 to 120 whole frames), which the bench
       finds and counts in the stream. No assertion of the design may fail;
       ``lock`` is high and STATUS[2] reads 0 before the first cut frame,
       STATUS[2] reads 1 after the stream, with no overflow or overrun; every
       packet equals ``expected.hex`` (27). ``lock`` is not checked after the
       first cut frame.
     - interface, ADC bus; Block pipeline
     - ``cut_frames``
   * - ``wide_spread +case=wide_spread_a``, ``_b``, ``_c`` and ``_c_drift``
     - From reset, arrival A at a random sweep phase and B ``s`` samples later
       (``s`` 219.76, 195.09, 148.03 and 222.6, the last with every arrival
       drifting earlier by 0.5 samples a block), A the strongest arrival of
       all. Every packet equals ``expected.hex`` (45). ``lock`` rises within
       34 block periods of the release of ``rst_n``, and every decision after
       its first rise equals the data sent, at least 16 of them. At the last
       packet with ``lock`` high each channel holds its arrival of
       ``delays.hex``: A's channels bin 16 within one bin, B's channels the
       held origin plus ``s`` within 1.5 bins. No overflow or overrun. The
       held delays are read inside the detector (``held_delay`` and
       ``held_valid`` of ``u_delays``).
     - Acquisition and tracking (symbol alignment check, lock)
     - ``wide_spread_a`` to ``wide_spread_c_drift``
   * - ``long_loss +loss=control:14:long_loss_1``, ``control:19:long_loss_2``,
       ``control:20:long_loss_3``, ``stretch:25:long_loss_2`` and
       ``stretch:54:long_loss_3``
     - 0.4 block periods after ``lock`` rises, COUNT writes of CONTROL =
       0x0002 back to back (``control``, each ADC interface reset losing the
       frame in flight or two), or one whole frame and then COUNT frames
       whose strobes are withheld (``stretch``, discarded by the interface as
       one stretch). At least 17 samples must be lost, counted as the frames
       of the stream less the frames that the ADC interface takes (read inside
       the chip). One block period after the loss STATUS[2] reads 1 after a
       stretch and 0 after the resets. ``lock`` must return within 40 block
       periods of the loss and stay high to the end, every channel must then
       hold its earliest arrival at bin 16 within one bin (read inside the
       detector), and every decision before the loss and after ``lock``
       returns equals the data sent. No overflow or overrun.
     - Timing loop; Acquisition and tracking (loss of timing); interface,
       Resets and ADC bus
     - ``long_loss_1`` to ``long_loss_3``
   * - ``first_arrival +loss=32:first_arrival_1``, ``32:first_arrival_2``,
       ``32:first_arrival_3``, ``31:first_arrival_1`` and
       ``30:first_arrival_1``
     - 16 blocks of the case after reset, ``lock`` high, every channel
       holding its first arrival at bin 16 within one bin; then one whole
       frame and COUNT frames whose strobes are withheld, discarded by the
       interface as one stretch. With COUNT 32 (31) the first arrival lies at
       bin 240 (241) after the loss and the echo, 31.52 to 32.87 samples
       later, within a bin of the origin. COUNT samples must be lost, counted
       as the frames of the stream less the frames that the ADC interface
       takes, and STATUS[2] reads 1 one block period after the loss.
       ``lock`` must return within 30 block periods of the loss and stay high
       to the end; every channel must then hold its first arrival at bin 16
       within one bin, located from the bin held before the loss and the
       frames lost and dechirped since (read inside the chip); every decision
       before the loss and after ``lock`` returns equals the data sent. No
       overflow or overrun.
     - Timing loop; Acquisition and tracking (peak picking at bins 240 and
       241, symbol alignment check, loss of timing); interface, ADC bus
     - ``first_arrival_1`` to ``first_arrival_3``
   * - ``signal_loss +loss=slip:5:wide_spread_a``, ``slip:5:wide_spread_b``,
       ``slip:7:wide_spread_c`` and ``lock:12:long_loss_1``
     - THRESHOLD is written to 0xFFFF at the end of the detector's block
       BLOCK - 1 (blocks counted from reset inside the detector) and back to
       the case's value at the end of block BLOCK + 3, so that the searches
       of these four blocks of tracking give no pick while the lanes still
       decide on the held delays. Each of the four must have no pick, the
       first three must leave the detector in tracking and the fourth must
       return it to acquisition. ``slip``: the symbol alignment check of the
       fourth block must have found an arrival one symbol ahead, and that
       block must request no correction but the timing loop's step of one
       sample. ``lock``: ``lock`` is high over the first three blocks and low
       at the end of the fourth. In every run ``lock`` is low in each cycle
       in which the detector clears its tracking state, rises again within
       34 block periods of the loss and is high at the end, the decisions
       after that rise (at least 8) equal a run of consecutive symbols of the
       data sent, and there is no overflow or overrun. The block count, the
       picks, the alignment check's slip, the correction requests and the
       clear of tracking are read inside the detector.
     - Acquisition and tracking (loss of signal and its precedence over a
       slip)
     - ``wide_spread_a`` to ``wide_spread_c``, ``long_loss_1``

The first five runs were seen to fail on the RTL of ``0ea0610``, taken with
its ``design.json`` into a scratch folder and built with the benches and
cases of that change (``make -k regress BUILD=build/old
REGRESS_SOURCES=...``):

* ``early_arrival``: ``BENCH FAIL`` with 25 errors. All 20 packets of the
  case as it was then differed from ``expected.hex``, and 13 of the 18
  decisions after lock equalled the data sent (7 the symbol before, 5 the
  symbol after).
* ``lost_samples +loss=control`` and ``+loss=cut``: ``BENCH FAIL``, "lock
  fell 2.6 blocks after the loss and did not return"; the 34 decisions were
  all right.
* ``lost_samples +case=loss_drift``: ``BENCH FAIL`` with 21 errors. ``lock``
  fell at 1,666.5 us and did not return, 19 of the 34 packets (between
  packets 9 and 31; the loss lies in the window of packet 6) differed from
  ``expected.hex``, and the model gave 35 packets; the 34 decisions were
  all right.
* ``cut_frames +case=cut_frames``: the assertion ``word_overflow`` of the
  input writer (channel 0) failed at 2,150.7 us, and the run ended with
  ``Aborting...`` and no ``BENCH`` line.

``wide_spread`` and ``long_loss`` were first run on the RTL of ``c18cf49``,
the design before the symbol alignment check and the return to acquisition on
loss of timing, with the cases as the model of that commit wrote them
(``wide_spread`` then with 48 blocks) and a lock bound of 30 block periods in
``wide_spread``. Eight of the nine runs failed:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run on ``c18cf49``
     - result
   * - ``wide_spread_a``
     - 36 errors. ``lock`` rose 8.3 block periods after reset, and 13 of the
       41 decisions after it equalled the data sent (all 41 the symbol
       before). Channels 0 to 3 held bin 52 (expected 16), channels 4 to 7
       held 16 (expected 235.76).
   * - ``wide_spread_b``
     - 27 errors. ``lock`` rose at 7.9 block periods, 22 of 41 decisions
       right (25 the symbol before). Channels 0 to 3 held 77, channels 4 to 7
       held 16 (expected 211.09).
   * - ``wide_spread_c``
     - 8 errors. ``lock`` rose at 8.6 block periods and 41 of 41 decisions
       were right, but channels 0 to 6 held 124 and channel 7 held 16
       (expected 164.03).
   * - ``wide_spread_c_drift``
     - 14 errors. ``lock`` rose at 11.7 block periods, then rose and fell
       four more times, and 32 of 38 decisions were right. Channels 0 to 6
       held 48, channel 7 held 14 (expected 238.60).
   * - ``control:14:long_loss_1``
     - ``BENCH FAIL``. 17 samples lost, ``lock`` fell 4.7 block periods after
       the loss and did not return, every channel held bin 98 or 99.
   * - ``control:19:long_loss_2``
     - ``BENCH FAIL``. 24 samples lost, ``lock`` fell 2.7 block periods after
       the loss and did not return, every channel held 71.
   * - ``control:20:long_loss_3``
     - ``BENCH PASS``. 26 samples lost, ``lock`` fell after 2.7 and returned
       31.6 block periods after the loss, through the echo 9.5 samples after
       the first arrival, and every channel held 16.
   * - ``stretch:25:long_loss_2``
     - ``BENCH FAIL``. 25 samples lost, ``lock`` fell after 2.7 block periods
       and did not return, every channel held 70.
   * - ``stretch:54:long_loss_3``
     - ``BENCH FAIL``. 54 samples lost, ``lock`` fell after 2.8 block periods
       and did not return, every channel held 218.

In the ``wide_spread`` runs the packets equalled the cases, because the model
of that commit had the same fault: acquisition slipped B to bin 16 and A was
held one symbol ahead.

On the RTL of ``e99d113`` the 14 runs of ``make regress`` pass, each in 1.3
to 4.3 s of wall-clock time, with the same figures as on ``1e13290``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run on ``e99d113``
     - result
   * - ``early_arrival``
     - 24 packets equal to ``expected.hex``. ``lock`` rose at 1,611.3 us and
       stayed high, and 17 of 17 decisions after it equal the data sent.
   * - ``lost_samples +loss=control``
     - ``lock`` rose at 1,538.5 us. After three ADC interface resets from
       1,590.3 us it fell at 1,923.5 us and rose again at 2,690.0 us, 8.6
       block periods after the loss. 35 packets, every decision right.
   * - ``lost_samples +loss=cut``
     - The same with three cut frames: ``lock`` fell at 1,922.8 us and rose
       again at 2,689.4 us, 8.6 block periods after the loss. 35 packets,
       every decision right.
   * - ``lost_samples +case=loss_drift``
     - 35 packets equal to ``expected.hex``, every decision right. ``lock``
       rose at 1,538.5 us, fell at 1,666.5 us and rose again at 2,941.8 us,
       10.0 block periods after its fall, and stayed high to the end while the
       loop followed the drift; STATUS 0x001c.
   * - ``cut_frames +case=cut_frames``
     - 40 pairs (80 cut frames) found in the stream, the first cut frame
       ended by word 50,793. Before it ``lock`` was high and STATUS read
       0x0018 at 1,585.3 us. No assertion failed, and 27 of 27 packets equal
       ``expected.hex``. ``lock`` fell at 2,182.3 us, rose at 2,956.5 us and
       fell at 3,600.2 us, as the model gives it (blocks 15, 21 and 26), and
       was low at the end, after the return to acquisition at block 32;
       STATUS 0x000c after the stream.
   * - ``wide_spread_a``
     - ``lock`` rose 20.4 block periods after reset (2,612.0 us) and never
       fell. 45 packets equal to the model's, 33 of 33 decisions after lock
       right. Channels 0 to 3 hold 16 and channels 4 to 7 hold 236 (expected
       235.76).
   * - ``wide_spread_b``
     - ``lock`` rose at 20.1 block periods, 33 of 33 decisions right.
       Channels 0 to 3 hold 16 and channels 4 to 7 hold 211 (expected
       211.09).
   * - ``wide_spread_c``
     - ``lock`` rose at 25.1 block periods, 29 of 29 decisions right.
       Channels 0 to 6 hold 16 and channel 7 holds 163 (expected 164.03).
   * - ``wide_spread_c_drift``
     - ``lock`` rose at 26.8 block periods, 27 of 27 decisions right.
       Channels 0 to 6 hold 15 and channel 7 holds 237 (expected 237.60).
   * - ``control:14:long_loss_1``
     - 19 samples lost. ``lock`` fell 1.7 and returned 18.6 block periods
       after the loss, and every channel holds 16. Of 41 packets, 7 before
       the loss and 20 after the return of ``lock`` equal the data sent, and
       the 14 between them are not checked.
   * - ``control:19:long_loss_2``
     - 24 samples lost, ``lock`` fell after 1.7 and returned after 18.6 block
       periods, every channel at 16, 27 decisions checked and right.
   * - ``control:20:long_loss_3``
     - 24 samples lost, ``lock`` fell after 1.7 and returned after 18.6 block
       periods, every channel at 16, 27 decisions checked and right.
   * - ``stretch:25:long_loss_2``
     - 25 samples lost and STATUS 0x001c (frame error) one block period
       after the loss. ``lock`` fell after 1.7 and returned after 18.6 block
       periods, every channel at 16, 27 decisions checked and right.
   * - ``stretch:54:long_loss_3``
     - 54 samples lost. ``lock`` fell after 2.8 and returned after 19.6
       block periods, every channel at 16, 26 decisions checked and right (40
       packets).

On the RTL of ``8c22223`` the four runs of ``signal_loss`` (``make
regress-signal_loss``) pass. In ``slip:5:wide_spread_a``, ``slip:5:wide_spread_b``
and ``slip:7:wide_spread_c`` the alignment check of block 8, 8 and 10 found
an arrival ahead (held delay 52, 77 and 123) in the fourth block without a
pick, which requested no correction and returned the detector to
acquisition; ``lock`` first rose 20.2, 21.2 and 20.4 block periods after the
loss, and the 23, 22 and 21 decisions after it equal the data sent. In
``lock:12:long_loss_1`` ``lock`` was high at the end of blocks 12 to 14 and
fell at 2,144.8 us, at the end of block 15; it returned 11.0 block periods
later and the 23 decisions after it equal the data sent. In no run was
``lock`` high while the detector cleared its tracking state. On the RTL of
``dac2f92`` the four runs pass as well (``make regress-signal_loss``, 19 s in
all).

``first_arrival`` was first run on the RTL of ``8c22223``, where tracking
never picked bins 240 and 241, with the cases ``first_arrival_1`` to
``first_arrival_3`` as they are now. ``32:first_arrival_1``,
``32:first_arrival_3`` and ``31:first_arrival_1`` failed the check of the
held delays: the first arrival ended at bin 240 and every channel held the
echo at bin 16. ``32:first_arrival_2`` and ``30:first_arrival_1`` passed.
On the RTL of ``dac2f92`` the five runs pass (``make regress-first_arrival``,
26 s with the build):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run on ``dac2f92``
     - result
   * - ``32:first_arrival_1``
     - 32 samples lost. ``lock`` fell 2.6 and returned 19.5 block periods
       after the loss, every channel holds its first arrival at bin 16, and
       of 48 packets 10 before the loss and 24 after the return of ``lock``
       equal the data sent; the 14 between them are not checked.
   * - ``32:first_arrival_2``
     - 32 samples lost, ``lock`` fell after 2.6 and returned after 19.5 block
       periods, every channel at 16, 34 decisions checked and right (48
       packets).
   * - ``32:first_arrival_3``
     - 32 samples lost, ``lock`` fell after 2.5 and returned after 20.4 block
       periods, every channel at 16, 33 decisions checked and right (49
       packets).
   * - ``31:first_arrival_1``
     - 31 samples lost, ``lock`` fell after 2.6 and returned after 19.5 block
       periods, every channel at 16, 34 decisions checked and right (48
       packets).
   * - ``30:first_arrival_1``
     - 30 samples lost, ``lock`` fell after 1.6 and returned after 18.5 block
       periods, every channel at 16, 35 decisions checked and right (49
       packets).

In every run STATUS read 0x001c one block period after the loss (frame
error), and ``lock`` rose once after the loss and did not fall again.

``drift_lock`` (``make regress-drift_lock``, one run) drives the case
``drift_lock``: one arrival on channels 0 to 3 and one 105.5 samples later
on channels 4 to 7, every delay drifting earlier by 1/512 sample a sample,
so that a held arrival steps two bins after a timing correction
(specification, Acquisition and tracking, step 3). Every packet must equal
``expected.hex`` (35); ``lock`` must rise once, within 24 block periods of
the release of ``rst_n`` (acquisition 4 blocks, 8 for the first decisions
with a reference and six compared blocks, 8 for up to four two-bin steps of
a held arrival, 1 for the block in which the detector raises it, 3 of
margin), and not fall again; every decision after the rise must equal the
data sent, at least 14 of them; no overflow or overrun. On the RTL of
``1ad58bd`` the run passes in 2.9 s: ``lock`` rose at 2,144.5 us, 16.8 block
periods after reset (the model raises it in block 15), and 24 of 24
decisions after it equal the data sent. On the RTL of ``3e73e1c``, where such
a step returned the slot's count ``C`` to 0, it ends ``BENCH FAIL`` with 3
errors: ``lock`` did not rise in the 40.8 block periods of the run, so it was
low at the last packet and no decision followed it; the 35 packets equal
``expected.hex``.

Weaknesses of these benches. ``cut_frames`` runs one stream: one set of 40
pair positions, at one phase of the ADC clock to the core clock. In the
blocks with cut frames the model's own decisions are wrong, so there the run
checks the packets against the model only, not against the data sent. It
does not check ``lock`` after the first cut frame, and in the model, as at
the ports, ``lock`` is high while 5 of these packets decide wrongly
(reference model document, section Test cases). ``loss_drift`` removes 4
frames from the stream; the ADC interface reset by CONTROL[1] is run only by
``+loss=control`` and ``long_loss``, whose packets after the loss are checked
against the data sent and not against the model bit for bit, as are those of
``+loss=cut``. The benches check ``lock`` against bounds (held, fallen at
most once, back within 18 or 40 block periods, risen within 34), not block by
block against the model, whose ``lock`` is written only in ``blocks.json``.
No bench loses samples and then drifts the arrivals later (drops after a
loss). ``signal_loss`` makes the loss of signal with THRESHOLD, not with a
signal that fades, and names the block of each loss by number: after a
change of the RTL or of a case that moves the slip of the alignment check to
another block, the run fails on its own precondition (``bench:`` in the
message) until BLOCK is chosen again (``+trace`` prints every block's end).
No bench makes a loss of signal in the block in which loss of timing is
also due; there the flag only suppresses a report that the sequencer
ignores.

``wide_spread`` numbers the transmitted symbols by packet, because the
packets skip the symbols of the blocks around a slip. Its decision check
therefore relies on its own check that every packet equals the model's, and
a packet missing or added at the ports would also shift the symbols that the
later packets are judged against. ``long_loss`` numbers the symbols by block
periods after the first packet, because its loss is made at the ports and
the model's packets do not include it; a packet that leaves half a block
period early or late would be judged against the wrong symbol. Both read
held delays inside the detector, and ``long_loss`` the frames taken inside
the ADC interface, which the ports do not show. Each ``wide_spread`` case is
one draw of the start phase and of ``s`` (148.03 to 222.6), and each
``long_loss`` run one loss at one point of the stream.

``lock`` rises later under drift. ``wide_spread_c_drift`` locks at 26.8 block
periods against 20.1 to 25.1 without drift, and in the model's start-up probe
on ``e99d113`` (36 draws of cases a to c with ``s`` from 130 to 220, a third
with a drift of 1/640 sample a sample, a scratch script) every draw locked
between blocks 18 and 32, with no wrong decision after lock. The four runs see
``lock`` at the ports 2.4 to 3.1 block periods after the model's block, so a
draw that locks at block 32 would reach about 34.5 block periods, at or
beyond the bench's bound of 34. That is an estimate, and no such draw was run
on the RTL.

``first_arrival`` makes one loss at one point of each stream, with three
draws of the echo (31.52 to 32.87 samples after the first arrival), and reads
the held delays and the frames taken inside the chip. It does not tell
whether ``lock`` returns through the symbol alignment check or through loss
of timing and acquisition, which the specification both allows. The model's loss probe on ``e99d113`` (30 losses of 17 to 60 samples
with echoes 8 to 128 samples late, a scratch script) relocked every draw with
the direct path at bin 16; it has not been repeated on the model of
``e79032d``. No bench runs an arrival at the end of the supported spread
under drift for longer than ``delay_limit``'s 12 blocks. The model's 48-block
run of that channel on ``dac2f92`` raises lock at block 10 and decides every
packet right, and its lock is low in blocks 21, 42 and 43, while the symbol
alignment check counts an echo held at bin 240 or 241 one symbol ahead
(reference model document, section Results); it has not been run on the RTL.

Gate-level runs and the analog pads
-----------------------------------

Sign-off also runs these twelve on the synthesized and the final netlist
(``gatesim``), and the workload on the final netlist for power. The final
netlist holds the three front-end placeholder pads (``sg13g2_IOPadAnalog``),
whose pad pins are netted to their bond pads. The kit's model of that cell
joins ``pad`` and ``padres`` by two assignments in opposite directions, which
the flat netlist writes as a net assigned to itself, and the simulator rejects
that as circular logic. The configuration therefore gives sign-off a model of
its own for the cell (``tb/models/sg13g2_IOPadAnalog.v``, under ``[sim]``): the
same ports and no function. No digital signal reaches either pin of these
pads, so the simulated chip is the same. With it, run retry-6 on the route-2
final database passed the gate-level bench 24 of 24, power (71.96 mW at the
slow corner) and IR drop.

Figures
-------

``cycles_per_sample`` is the input rate that the design sustained: core cycles
between the first and the last frame strobe of the stream, divided by eight
complex samples per frame. It is reported only when the design kept up with
the whole stream, that is with no overflow, no overrun and every packet as
the model gives it. The packets themselves are no better measure, because
they leave one per block at the pace of the input, and a single timing
correction moves one block by a sample, about 0.4 % of the figure. If the
design did not keep up, the bench reports the mean packet spacing divided by
2,048 samples (at least 7.4) and fails. With the ADC clock at 31.06 ns the
figure is 2 x 31.06 / 8.51 = 7.2996.

``search_cycles`` is SEARCH_MAX read over SPI at the end of ``workload``: the
longest search since reset, counted by the chip from start to done.

Results
-------

The figures come from ``signoff run signoff/duckweed_chip.toml --only
design,bench`` and ``--only coverage,mutants`` on the RTL with
``N_LANES = 1``. The coverage and mutant figures are those of run
function-2, the first with the cases ``drift_fine`` and ``startup_aligned``;
signoff-8, release-1 and release-2 gave the same. The gate-level runs are described in the section
Gate-level runs and the analog pads.

===================  ===========  ==========================================
figure               value        run
===================  ===========  ==========================================
runs passed          12 of 12     bench, 18.7 s of simulation together
cycles_per_sample    7.2996       ``+test=workload``
search_cycles        1,293        ``+test=workload``
line coverage        99.2 %       coverage, all runs
branch coverage      98.4 %       coverage, all runs
mutants caught       27 of 30     mutants, drawn over all modules
control mutants      20 of 20     mutants, drawn in control logic
===================  ===========  ==========================================

With ``out_timing`` on ``startup_spread``, ``signoff run
signoff/duckweed_chip.toml --only design,bench`` passed design (14 of 14
items) and bench (12 of 12 runs, 16.3 s of simulation together, 1.2 s for
``out_timing``), with the same ``cycles_per_sample`` and ``search_cycles``.
The local run of ``.ci/run`` at commit ``839bc3c`` (``--only
lock,design,bench,coverage,mutants``) then gave the same line and branch
coverage, 99.21 % and 98.46 %, and 27 of 30 mutants and 20 of 20 control
mutants caught. Release-4's control survivor 95, the earliest-pick compare
stuck at one row a pair, is caught there by ``out_timing`` on
``startup_spread``; the three survivors below remain.

On the RTL of the second change the local run of ``.ci/run`` at ``e7ef3db``
gave line and branch coverage of 98.05 % and 97.58 % (2,014 of 2,054 lines,
1,008 of 1,033 branches), 27 of 30 mutants and 19 of 20 control mutants
caught. The new control survivor, 91, holds the sequencer's end-of-block
loss-of-signal flag at 0. The loops clear lock and its count on that flag
and again, a cycle later, on the sequencer's clear of tracking, which the
second change added; the top-level bench does not judge the fall of the
``lock`` port to the cycle, and the flag's other effect, its precedence over
an alignment slip in the block where the signal is found lost, is driven by
no run of the top-level bench. It is listed as a miss, with the duplicate
clear as a weakness of the second change.

The flag's effects, all in the loops: in the block that ends with it, an
alignment slip is not requested (no slip correction, no ``acquired``), loss
of timing is not reported, and lock and its count are cleared in the cycle
that ends the block. The sequencer leaves tracking on its own count of
blocks without a pick, not on the flag, and ORs loss of timing with that
count, so a reported loss of timing changes nothing there; the flag's clear
of lock in the first block of tracking is never reached, because the count
is 0 at the start of every tracking. With the flag held at 0 the block
requests the slip (the input writer drops ``d - 16`` frames) and lock falls
one ``clk_core`` cycle later, with the clear of tracking. The regression
bench ``signal_loss`` (section Regression benches) drives both: on a copy
of the RTL of ``8c22223`` outside the repository with line 241 of the
sequencer changed to ``end_lost <= 1'b0 && block_lost;`` (mutant 91), its
four runs fail (``make regress-signal_loss`` in that copy): the three
``slip`` runs with the block of the loss requesting a slip of 36, 61 and
107 samples, and ``lock:12:long_loss_1`` with ``lock`` still high in the
cycle of the clear of tracking and at the end of block 15. On the RTL all
four pass. At the ports the slip runs differ as well: with the slip
requested ``lock`` returns 11.2 to 12.4 block periods after the loss,
without it 20.2 to 21.2. The sign-off mutant run uses the top-level bench
alone and still lists 91 as a survivor.

For the cases ``workload`` to ``channel_phase`` the picks, held delays and
combined values ``z`` of every block equal those of the case's
``blocks.json``. Three mutants survived the mutant run of function-2, and
signoff-8, rebuild-1, release-1 and release-2 list the same three:

* the dechirp's operand register loading in every cycle, which reloads the
  same job, and the detector's clock gate enabled by every ``block_done``,
  which costs power only; neither changes an output;
* the first stage of the output reset synchroniser (``u_out_reset``) left out
  of reset: the output registers leave reset one out_clk_int edge early, while
  the output FIFO is still empty, so no chip port shows it. The ``out_if``
  unit bench now catches it: on a copy of the RTL with this mutant, 112 of the
  112 cases of its reset sweeps miss (section Reset sweeps). The sign-off
  mutant run uses the top-level bench and still lists it as a survivor, and
  the four-state simulation does not catch it either (section Four-state
  simulation).

The run before (function-1, 26 of 30 and 19 of 20) had two more survivors,
which the cases ``drift_fine`` and ``startup_aligned`` now catch:

* the repeated sample of a timing correction taken as 0: one sample of 256 in
  one window moves ``z`` by about 0.4 %, below one step of the soft value at
  SOFT_SHIFT 20;
* in control logic, the block between acquisition and tracking searched as a
  tracking block: its picks lie before the slip and confirm nothing, so the
  packets change only when acquisition finds the earliest arrival already at
  bin 16.

Each was also applied by hand to a copy of the RTL. With the repeated sample
taken as 0, ``+test=drift`` fails in ``drift_fine`` with 7 of 8 packets
wrong, the same 7 that the model gives with that sample set to 0. With the
block after acquisition searched as a tracking block, ``+test=startup_phase``
fails in ``startup_aligned`` with all 8 packets wrong: the packets start one
block early.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the following
reading.

* Words before the first strobe after a reset, and after a frame error, are
  discarded. A strobe always starts a new frame, so the first frame of a case
  is taken even when idle words precede it. Idle words after a complete frame
  may raise the frame error bit, so the case runs do not check STATUS[2];
  ``spi`` checks it with a misplaced strobe.
* An ADC interface reset loses the frame in flight and nothing else, so a
  stream that resumes with that frame gives the packets of the whole stream.
* SYMBOLS counts the decisions that produce a packet.
* DOPPLER reads 0 right after a core datapath reset, because ``dop_inc`` is
  cleared with the detector.
* The first frame after each ``rst_n`` starts at the SPI reset recovery time
  of 60 ns, the earliest that the interface specification gives the board,
  except in ``resets``, which starts it 0.5 ns after the sixth rising edge of
  ``clk_core``, the first cycle in which the specification (section Resets)
  has the port perform it.
* A soft reset starts at most five core cycles after the 24th rising SCLK
  edge of its write. The bench uses this to place the ADC frame that must be
  dropped and to start the next stream in the first cycle after the reset.
* Unused register bits read as 0.

Not covered here
----------------

The top-level bench does not reach: the 16-bit saturation of FRAMES_DROPPED
(65,535 frames); the write-one-to-clear and the core update meeting in one
cycle; scan, and test mode beyond the ADC capture clock and ``out_clk``; and
an SPI frame started during ``rst_n`` and still running after it, which the
specification excludes. Bank latency per
requester and the access rule are checked by the ``bank_array`` unit bench and
the crossbar assertions, the FFT by the ``search`` unit bench, and the SPI
target alone by the ``spi_target`` unit bench. The top-level bench places each
reset at one point of the stream; each reset in every cycle of a transfer
across its crossing is covered by the reset sweeps of the unit benches
(section Reset sweeps).

Reset sweeps
------------

The unit benches ``spi_target``, ``adc_fifo`` and ``out_if`` place a reset in
every cycle of one transfer across the crossing that the reset cuts, and then
test the cycle in which the domain leaves reset, as the specification gives it
in section Resets. Every reset has its minimum length: 140 ns for ``rst_n``
and 16 core cycles for a soft reset. ``clk_core`` runs at 8.51 ns,
``adc_clk`` at 31.25 ns and SCLK at 50 ns. Each case that fails a check is
printed as ``- miss: NAME``, and a bench with a miss ends with ``BENCH FAIL``.
Rising edges are counted from the end of the reset, as in the specification:
core edge n (E1, E2, ...) and ``adc_clk`` edge n (A1, A2, ...).

SPI target
~~~~~~~~~~

The ``spi_target`` bench holds the SPI target and the register file, with a
``reset_sync`` instance that releases the core side as the clock and reset
unit does. ``rst_n`` falls at a
time counted from the SCLK rising edge that issues the request (the 24th of a
write frame, the 8th of a read frame), in steps of a quarter core cycle, and
the bench stops the frame while ``rst_n`` is low.

* Write (IRQ_ENABLE, a random value): from two core cycles before that edge to
  eight after it, 41 cases.
* Read (ID): from two core cycles before that edge, through the acknowledge
  and the falling SCLK edge that loads the read data onto MISO, to half an
  SCLK period after that edge, 220 cases.

Checks in each case:

* The access of the frame was performed whole or not at all: counted at the
  falling edge of ``rst_n``, at most one access, and only the one of the
  frame, with its address and data.
* No access is performed from the falling edge of ``rst_n`` to the first frame
  after the release.
* The first frame after the release. In even steps a frame whose CS_n falls
  0.5 ns after E6 is performed: a read of THRESHOLD returns its reset value
  0x0100, or a write reaches THRESHOLD. In odd steps a write of THRESHOLD
  whose CS_n falls 0.5 ns before E6 is ignored (no access in the next eight
  core cycles), and the read or write that follows is performed.

The soft resets are not swept over the SPI crossing: they do not reach the
SPI target or the register file.

ADC interface and FIFO
~~~~~~~~~~~~~~~~~~~~~~

The ``adc_fifo`` bench holds the ADC interface and its FIFO with the chip's
clock and reset unit (``clk_rst``) and the register file, so that the soft
resets are written to CONTROL and a dropped frame is counted in
FRAMES_DROPPED; the sink that stands for the dechirp takes samples only while
the core datapath is out of reset. For one frame of the stream, the frame
under test, the reset starts in each of 70 core cycles, from the first core
edge after the ADC cycle before its strobe word is launched to the read of its
last word from the FIFO; ``rst_n`` starts in each half core cycle of the same
span (140 cases), the ADC interface reset, the core datapath reset and both
soft resets together in each core cycle (70 cases each).

Checks in each case, over the frames from two before the frame under test to
the one after the first frame taken after the reset:

* A frame whose last word was launched more than two ADC cycles before the
  reset starts, and every frame from the first one taken after the reset on,
  is delivered word for word and in order. Every other frame is delivered
  whole or not at all: no frame error is raised, and at most one frame
  reaches the sink in part.
* After the core datapath reset alone the FIFO keeps its words, and each frame
  that is not delivered is counted once, both in the ``frame_dropped`` pulses
  and in FRAMES_DROPPED read from the register file. The other resets count
  none: FRAMES_DROPPED reads 0 after ``rst_n`` and is unchanged after the ADC
  interface reset and after both soft resets.
* The first frame after ``rst_n``, the ADC interface reset or both soft
  resets: in even steps a frame whose strobe word is launched on A2 is taken;
  in odd steps a frame launched from A1 is lost whole and the next one is
  taken. After the core datapath reset alone, the first frame whose strobe
  word is launched after the reset ends is delivered.

Output interface
~~~~~~~~~~~~~~~~

The ``out_if`` bench holds the output interface with the chip's clock and
reset unit, and records ``out_valid``, ``out_sop`` and ``out_data`` at each
rising edge of ``out_clk`` as the board does. A decision D is written into the
output FIFO on a core edge 0, 1, 2 or 3 core cycles after a rising edge of
out_clk_int, and ``rst_n`` or the core datapath reset starts in each of the 14
core cycles from that edge to the board's capture of D's second byte: 56
cases for each reset.

Checks in each case:

* The board sees D whole, its first byte alone (with ``out_sop``), or
  nothing, and no byte of D after the reset. ``out_valid`` is low at every
  ``out_clk`` edge during the reset.
* A decision offered on E2 is lost and one offered on E3 is written.
* The output registers are still in reset after the first rising edge of
  out_clk_int and out of reset after the second. ``out_valid`` is low at
  every board edge up to the one after the second rising edge of out_clk_int;
  the first byte of the decision from E3, with ``out_sop``, is at the board
  edge after the third, its second byte at the next, and nothing follows.
* After ``rst_n``, ``out_clk`` first rises on E3 and out_clk_int on E4.

Results
~~~~~~~

All three benches passed with ``make unit-spi_target``, ``make unit-adc_fifo``
and ``make unit-out_if``, run on the working tree of this change.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 40 12

   * - bench
     - reset, transfer
     - cases
     - transfer before the reset
     - misses
   * - ``spi_target``
     - ``rst_n``, write frame
     - 41
     - write performed in 17
     - 0
   * - ``spi_target``
     - ``rst_n``, read frame
     - 220
     - read performed in 196
     - 0
   * - ``adc_fifo``
     - ``rst_n``
     - 140
     - frame under test delivered in 9
     - 0
   * - ``adc_fifo``
     - ADC interface reset
     - 70
     - frame under test delivered in 5
     - 0
   * - ``adc_fifo``
     - core datapath reset
     - 70
     - frame under test delivered in 7, dropped and counted in
       FRAMES_DROPPED in 63
     - 0
   * - ``adc_fifo``
     - both soft resets
     - 70
     - frame under test delivered in 5
     - 0
   * - ``out_if``
     - ``rst_n``
     - 56
     - D whole in 22, cut after its first byte in 16, not sent in 18
     - 0
   * - ``out_if``
     - core datapath reset
     - 56
     - D whole in 22, cut after its first byte in 16, not sent in 18
     - 0

The top-level bench checks the same first cycles at the chip's ports in
``+test=resets`` (section Runs): ``out_clk`` first rising on E3, the first SPI
read with CS_n falling 0.5 ns after E6, and a lone strobe on A1 lost while the
case from A2 is taken, with STATUS[2] reading 0. ``+test=resets +seed=7``
passed in 3.76 s (wall clock), run on the working tree of this change.

Failure on bad inputs
~~~~~~~~~~~~~~~~~~~~~

Each mutant below was applied to a copy of ``rtl/`` outside the repository,
and the bench was built on that copy with its file list's ``rtl/`` paths
replaced by the copy's. For the output domain's reset synchroniser with its
first stage never reset, the mutant that the sign-off mutant run lists as a
survivor:

.. code-block:: sh

   M=/path/outside/the/repository
   mkdir -p $M/out_sync
   cp -r rtl $M/out_sync/rtl
   sed -e 's/module reset_sync (/module reset_sync_stage1_kept (/' \
       -e '/^      stage1 <= 1.b0;$/d' rtl/reset_sync.sv \
       > $M/out_sync/rtl/reset_sync_stage1_kept.sv
   sed -i 's/^  reset_sync u_out_reset (/  reset_sync_stage1_kept u_out_reset (/' \
       $M/out_sync/rtl/clk_rst.sv
   sed -e "s#^rtl/#$M/out_sync/rtl/#" tb/unit/out_if.f > $M/out_if.f
   echo $M/out_sync/rtl/reset_sync_stage1_kept.sv >> $M/out_if.f
   verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
       --top-module out_if_tb -Mdir $M/out_if -f $M/out_if.f -o out_if_tb
   $M/out_if/out_if_tb

The bench ends with ``BENCH FAIL``: 112 of its 112 sweep cases miss, with
messages such as ``output registers out of reset on the first out_clk_int
edge`` and ``out_valid high at the out_clk edge 87.67 ns after the release,
before the output registers may launch``. The same bench passes on the RTL.
No chip port shows this mutant, because the output FIFO is empty after the
reset, so the sign-off mutant run, which uses the top-level bench, still lists
it as a survivor; the four-state simulation does not catch it either (section
Four-state simulation).

The other mutants, made in the same way:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - mutant
     - result
   * - every ``reset_sync`` instance with its first stage never reset (the
       line ``stage1 <= 1'b0;`` removed from ``reset_sync.sv``)
     - ``out_if`` fails (112 misses), ``adc_fifo`` fails (148 misses),
       ``spi_target`` fails (130 misses); ``+test=resets +seed=7`` fails
       twice: ``out_clk 1 after clk_core edge 2`` and the STATUS read after
       the lone strobe, which reads 0x0004
   * - the ADC domain's synchroniser (``u_adc_reset``) alone, as above
     - ``adc_fifo`` fails with 148 misses (74 for ``rst_n``, 37 each for the
       ADC interface reset and both soft resets); ``+test=resets +seed=7``
       fails on STATUS[2]
   * - ``frame_dropped`` of the ADC interface tied to 0
     - ``adc_fifo`` fails with 70 misses, every core datapath reset case
   * - the SPI target's recovery count arming it one core edge early
       (``recovery_count == 3'd4`` for ``3'd5``)
     - ``spi_target`` fails with 130 misses (20 write and 110 read cases, the
       odd steps, whose frame before E6 is performed)
   * - the SPI target's ``armed`` left out of reset
     - ``spi_target`` fails with 130 misses, and its frames across the reset
       release are performed
   * - the detector's earliest-pick compare closing a row after every pair
       (``order_q == 3'd7`` stuck at 1 for ``best_bin``, the sign-off's
       survivor 95 in release-4): ``order_p`` and ``order_q`` then step
       together, each pick is compared only with itself, every gap is 256,
       and the first pick of the lowest channel that has one wins the tie
     - ``detector`` fails: ``slip 44, expected 24`` in the acquisition whose
       earliest first pick (channel 2, bin 40) is the weakest.
       ``+test=out_timing +case=startup_spread`` fails with 7 packets, all
       wrong (``packet 0 of case startup_spread is 0xc7c8, expected
       0xc8c7``). Through ``+test=out_timing +case=NAME`` every other case
       passes on it as on the RTL, because channel 0's first pick is at the
       earliest bin in each of them
   * - the SPI request toggle (``request_toggle``) left out of ``rst_n``
     - ``spi_target`` passes: see the weakness below

All of these runs were made on the working tree of this change, the
``+test=resets`` ones with the top-level bench built on copies with the same
mutants; the detector row was run later, on the RTL of ``0e13822``, and its
top-level runs on the RTL of ``ce53704``, with the bench built as sign-off
builds it (``--timescale 1ns/1ps``) on the kit's pad, cell and SRAM models.
Each of these runs took 0.9 to 4.2 s of wall-clock time (``startup_spread``
1.1 s on the RTL, 1.4 s on the mutant). ``cut_frames`` fails on both,
because the case runner takes only whole frames, and it is run by its own
regression bench.

Weakness: with the reset of the SPI request toggle removed, ``spi_target``
still passes. After the release the toggle may differ from the core side's
copy, which the reset cleared, but the port is not armed yet when that
difference reaches the core side, so the stale toggle is absorbed without an
access, and no port shows it. No unit bench catches this mutant, and the
top-level bench was not run with it.

Pending rows of one pin
-----------------------

The sign-off's slew, capacitance and fanout items are one per mode and
corner, and each lists every pin over its limit, so a pending row written for
one pin (the MISO pad's capacitance rows) would keep open any other pin over
its limit at that corner. ``make signoff`` and ``make eco-signoff`` therefore
run ``scripts/pending_scope.py`` on the command's ``report.json``: every item
under an electrical pin row must list exactly one pin over, the one that
begins the row's reason. On the two reports in
``tests/cases/pending_scope`` it passes ``miso_alone.json`` (6 items, the MISO
pad alone) and fails ``extra_pin.json``, where the slow-corner items of both
modes also list bank 2's ``read_data[36]`` register at 340.8 fF against
300 fF (exit status 1, ``PENDING SCOPE FAIL: 3 pin rows, 6 items under
them``).

TopMetal2 space beside wide lines
---------------------------------

The kit's recommended rule TM2.bR (design rules, section 5.25 TopMetal2)
asks for 5.0 um between TopMetal2 lines where one is wider than 5.0 um and
they run side by side for more than 50 um. The kit's deck, which the
sign-off's DRC check runs, finds no pair of two such wide lines (run record
topmetal2-1), so the project judges the rule with its own deck,
``signoff/decks/topmetal2_space.drc``, in three places:

* the sign-off's DRC check runs it on the final GDS as an own deck (items
  ``own/topmetal2_space/TM2.bR``);
* ``make topmetal2-floorplan`` (in ``make test``) runs it on the floorplan's
  supply ring, straps and pad connections, written out of the database by
  ``scripts/topmetal2_boxes.py``;
* ``make topmetal2-cases`` (in ``make test``) runs it on the eight layouts of
  ``tests/cases/topmetal2_space.txt`` and passes only when each of them gets
  the verdict the file gives: markers for two 10 um lines 4 um and 4.9 um
  apart, for a 6 um strap 4 um from a 10 um line over 60 um and for a 6 um
  strap 4 um from a 3 um line; none for the 10 um lines 5 um apart, the strap
  beside the line over 40 um, two 4 um lines 3 um apart and two lines of
  exactly 5.0 um 4 um apart.

``scripts/topmetal2_drc.py`` runs the deck and reads its report; it fails
when the deck does not run, when the report is missing or has no ``TM2.bR``
category, or when an item cannot be read. In run topmetal2-1 the kit's
TopMetal2 table ends ``TOPMETAL2 DRC CASES FAIL`` on the same cases (three
of the four that must give markers give none), and the project's deck finds
three markers on the floorplan of ``70c1bbd`` (the rings 4 um apart and the
topmost strap 4.52 um from the inner ring) and none on the floorplan of
``5b03c37``.

Spare cells and metal-only changes
----------------------------------

Three checks of the project hold the spare cells (implementation notes,
section Spare cells), and each was seen to fail on a bad input:

* ``scripts/check_floorplan.py`` ("spare cells"): every spare's supply pins
  on VDD and VSS, gates and tie cells dont-touch, flops and clock gates free.
  It failed on a copy of release-2's global placement with the groups placed
  but not yet marked (1,850 cells with the wrong mark).
* ``scripts/spare_coverage.py``: the Manhattan distance from every standard
  cell to the nearest whole, unused group. On spares-2's placement it gave
  145.8 um at the 95th percentile and 170.9 um at worst (limit 200 um), and
  with the south-east block's 17 groups left out (``make
  spare-coverage-drop``) it failed with 19,841 cells beyond 200 um, exit
  status 1.
* the sign-off's early check (constrained) on the spare flops' clocking:
  with the spare clock gates' enable tied low it failed with 60
  unconstrained scan inputs in each mode (run record spares-1); with the
  enable on scan_en it passed on spares-2's global placement (19 of 19
  items).

The metal-only flow checks its own steps. ``scripts/eco_source.py`` stops on
a patch that does not apply exactly (a changed context line, a hunk at an
offset, a patch already applied, a missing file). ``scripts/eco_diff.py``
proves the unchanged points of the changed modules with Yosys; with only 32
random vectors its signatures missed the changes of ``irq`` and
``reg_rdata[5]`` and the proof then failed. ``scripts/eco_apply.py`` proves
the patched logic equal to the changed netlist, and failed on a plan with
one NAND input moved to another net and on a plan that left the new flops'
clock gate closed. ``flow/eco_route.tcl`` compares every held net's wiring
before and after, and failed on a held wire moved by 10 nm, on a changed
net left with its partner's old wire (shorts against the held net), and on
a net list naming a missing net, a supply net or nothing. These ran on
copies of release-2's final database and on trial placements.
``scripts/eco_access.py``, the mapping's pin-access test, failed (exit
status 1) on a spare that passes once a made-up Metal2 wire of another net
was laid over it (``--cover``; "A: 1 of 1 access points under
eco_access_cover", "Y: 6 of 6"), and on the two spares whose pins metal-1's
route could not reach (run record metal-2). The route step's count of
rerouted nets failed (exit status 1, "1 nets outside the changed and
released lists were rerouted") when given metal-2's databases with one
changed net, ``lock_c2p``, left off its list. The sign-off's
frozen check failed on a patched database with one spare moved by ten sites
(metal-2).

The final stage's wire-order check (``flow/wire_order.tcl``, implementation
notes, section Wire order) stopped with FLW-0102 and exit status 1 on
spares-5's routed database as routed, where 2 spare tie nets extract in part,
and passed once their paths were recorded again (run record ties-1).

The trial patch (``eco/lock_lost.patch``) adds a sticky lock-lost bit,
STATUS[5], and its interrupt enable, IRQ_ENABLE[5]. Its bench change extends
``startup_single``, where ``lock`` falls in the silence step, to check the
bit's set, hold, clear by writing 1, read-back and interrupt, and the SPI
run's read-back mask of IRQ_ENABLE. On the patched copy the bench passed its
12 runs (7.2996 cycles per sample, search 1,293 cycles), and in the
sign-off's metal-only configuration (``--only design,bench,coverage,mutants``)
design, bench, coverage (99.19 % of lines, 98.44 % of branches) and mutants
(90 %, control 100 %) passed, with the same three survivors as release-2's
run. Its new checks failed on the RTL without the change, on a bit
also set when ``lock`` rises, and on ``irq`` without the new term. The
unchanged bench on the patched RTL fails only its SPI run, on the new
IRQ_ENABLE read-back. Two weaknesses are listed: the top-level bench cannot
make an event and a clear meet in one cycle, and the locked unit bench
``tb/unit/spi_target_tb.sv`` fails 14 checks on the patched RTL (its
IRQ_ENABLE mask and STATUS read-back), so it must change with the RTL when
the next release takes the patch into ``rtl/``.

Four-state simulation
---------------------

The benches above run in Verilator, which has two states, so they cannot show
a control output that is unknown after reset. A short four-state simulation in
Icarus Verilog covers that: every register and memory bit starts unknown (X),
and the control outputs must be 0 or 1 from a fixed cycle after ``rst_n``
rises. It runs on the RTL and on a gate netlist:

.. code-block:: sh

   make fourstate-rtl
   make fourstate-netlist NETLIST=path/to/duckweed_chip.v

``scripts/fourstate.py`` compiles ``tb/fourstate/fourstate_tb.sv`` with the
design and the kit's simulation models (read in place from the PDK, listed in
``tb/fourstate/kit.f``), runs it once in functional mode and once in scan
shift mode, and ends with ``FOURSTATE PASS`` or ``FOURSTATE FAIL`` and a
non-zero exit status. Both runs take ``+chain_length=N``, the length in cells
of the longest scan chain, from which the shift run checks ``scan_out``; the
bench prints ``FOURSTATE FAIL`` in shift mode without it. For the RTL, which
has no chains, N is 0. For a netlist the script traces each chain in the
netlist itself, from the ``scan_in[i]`` pad through the scan flip-flops' SCD
and Q pins, lockup latches (D to Q), buffers, delay cells and inverters, and
the AND gate with ``test_mode`` in front of each scan output pad, to the
``scan_out[i]`` pad, and counts the scan flip-flops; N is the longest chain.
A missing tool or file, a chain that branches, stops or reaches a scan
flip-flop twice, a failed compilation or a run that does not end with
``FOURSTATE PASS`` fails.

How X starts
~~~~~~~~~~~~

Neither the RTL nor the bench gives a register an initial value. In the
netlist the kit's flip-flop and latch primitives start at X, and the SRAM
model's contents and output register start at X as well. Every chip input is X
for the first nanosecond. Then the board holds ``rst_n`` low for 140 ns, the
minimum of the interface specification, while ``clk_core`` and ``adc_clk``
run, and releases it at 141 ns. ADC words are idle (0, ``adc_frame`` low).

What is checked
~~~~~~~~~~~~~~~

Cycle n is the core cycle that begins with the n-th rising edge of
``clk_core`` after ``rst_n`` rises, and cycle 0 is the one in which it rises.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - run
     - inputs
     - outputs checked
     - checked in cycles
   * - functional
     - ``test_mode`` 0, ``clk_core`` at 8.51 ns, three SPI frames
     - ``out_clk``, ``out_valid``, ``out_sop``, ``irq``, ``lock``,
       ``spi_miso`` and the MISO pad enable
     - 0 to 800, once a cycle at the falling edge of ``clk_core``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1, ``clk_core`` at 40 ns, a random
       pattern on ``scan_in``
     - ``scan_out[7:0]``
     - N to N + 169, with N the longest chain's length in cells
       (``+chain_length=N``), 30 ns after each rising edge

In the functional run the bench writes 0x000F to IRQ_ENABLE at the SPI reset
recovery time, so that an unknown STATUS bit would reach ``irq``, and then
reads ID (which must read 0xD3ED) and STATUS, so that ``spi_miso`` is driven
during two replies. The MISO pad enable is the ``c2p_en`` pin of
``u_pad_spi_miso``. The kit's model of ``sg13g2_IOPadTriOut16mA`` drives
``c2p`` onto the pad while ``c2p_en`` is 1 and leaves it in high impedance
while it is 0, and an unknown enable gives X. Z on ``spi_miso`` therefore
passes only in a sample where the enable is exactly 0. ``out_data`` is not
checked, because ``out_valid`` qualifies it.

In the shift run the flip-flops without a reset (2,202 of the 6,648 in
release 1.1's netlist) shift unknown bits out until the chains have been
loaded from ``scan_in``, so ``scan_out`` is checked from the shift cycle equal
to the longest chain's length in cells on, for 169 cycles. The chains'
length follows the layout (831 cells in release 1.1; with the spare
flip-flops, 847 and 848 in release 1.2's first run and 853 and 854 since),
so the bench takes it as a plusarg and the script reads it from the netlist
under test. The RTL has no chains (the flow inserts them) and drives
``scan_out`` with 0, so there the shift run checks cycles 0 to 169 and only
shows that the test-mode clocks and resets leave no output unknown.

Delays in the netlist
~~~~~~~~~~~~~~~~~~~~~

With zero delays, a flip-flop deep in the clock tree receives its clock some
delta cycles after a shallow one and can take the shallow one's new output,
so bits are lost. In a copy of the netlist the script therefore connects the
Q pin of every flip-flop to its net through a continuous assignment of 0.2 ns.
The flip-flop whose output is a clock (the out_clk_int divider, found by
tracing each Q through buffers, inverters, multiplexers and clock gates to a
clock pin) gets 0.1 ns, so that the registers on out_clk_int still take the
core domain's old data. The kit's models are used as they stand and their
specify blocks are left out. Annotating the same delays from an SDF
file was tried first, but Icarus looks up each of the 6,648 instances by name in the flat
netlist, which took 2 min 40 s per run. The zero-delay netlist also passed,
but its shift run showed ``scan_out`` known from cycles 615, 671, 779, 366 and
815 on chains 1 to 5 instead of 623, 691, 793, 372 and 828, which means that
cells were skipped.

Results
~~~~~~~

The netlist is the final netlist of release 1.1's run, release-2 (fourth
attempt, ``6_final.odb``, commit ``86a5d1f``), written as the hand-off
netlist view without supply pins, and the run is the one of ``make signoff``
in that run (run record release-2). The RTL figures are those of the
development run. Times are wall-clock times on one core. Compilation took
0.2 s for the RTL and 9.4 s for the netlist, with its copy.

=========================  =======  ==================================  ==========
design                     result   first cycle known                   time
=========================  =======  ==================================  ==========
RTL, functional            pass     every output from reset cycle 1     0.2 s
RTL, shift                 pass     every sample                        0.4 s
netlist, functional        pass     every output from reset cycle 1     6.6 s
netlist, shift             pass     chains 0 to 7: 827, 588, 823, 782,  75.3 s
                                    338, 828, 488, 828
=========================  =======  ==================================  ==========

``make fourstate-rtl`` took 0.7 s in all, and the netlist run in release-2
91 s in all. The first known cycles of the shift run differ from release
1.0's (827, 623, 691, 793, 372, 828, 824, 828), since the chains were
stitched again on release-2's placement; each chain still has 831 cells,
and a chain's ``scan_out`` becomes known once every flip-flop without a
reset in it has shifted its unknown bit out, which depends on where those
flip-flops stand in the chain.
In reset the cycles count from the fall of ``rst_n``, so every functional
output is known from the first cycle of the reset on.

In release 1.2's first run (release-3, first attempt, commit ``bdd2546``)
the netlist's functional run passed as above, and the shift run failed with
49 errors: the spare flip-flops sit on the chains, which then hold 847 and
848 cells, and ``scan_out[0]``, ``[3]``, ``[5]`` and ``[7]`` stayed unknown
to cycles 842 to 844 (known from 843, 628, 782, 845, 637, 845, 535 and 845
on chains 0 to 7), after the bench's cycle 831, then a constant of the
bench. Release-4's and release-5's runs failed the same way with 38 errors
on ``scan_out[0]`` and ``[7]``, known from cycles 849 and 851 on chains of
853 and 854 cells.

The bench now takes the longest chain's length as ``+chain_length=N``, and
the script passes the longest chain that it traces in the netlist. Run on
release-5's hand-off netlist (``build/chip/handoff/duckweed_chip.v`` of run
release-5, the netlist of its ``make signoff``) with
``scripts/fourstate.py netlist``, the trace found 8 chains of 853, 854, 854,
854, 853, 854, 854 and 854 cells, 6,830 of the 6,830 scan flip-flops, and
both runs passed:

=========================  =======  ==================================  ==========
design                     result   first cycle known                   time
=========================  =======  ==================================  ==========
RTL, functional            pass     every output from reset cycle 1     0.2 s
RTL, shift (N = 0)         pass     every sample, cycles 0 to 169       0.1 s
netlist, functional        pass     every output from reset cycle 1     6.9 s
netlist, shift (N = 854)   pass     chains 0 to 7: 849, 756, 579, 824,  72.3 s
                                    562, 830, 465, 851
=========================  =======  ==================================  ==========

Compilation took 0.1 s for the RTL and 10.3 s for the netlist with its copy;
the script took 0.5 s and 89.4 s in all, on one core.

Release-6's ``make signoff`` ran the script on its hand-off netlist: 8
chains of 875 and 876 cells (7,004 scan cells), ``+chain_length=876``, and
both runs passed, the functional run in 4.6 s and the shift run in 69.1 s,
with the scan outputs known from cycles 871, 801, 837, 824, 439, 871, 820
and 873 on chains 0 to 7.

The chain trace fails on a bad input. In a copy of the same netlist with one
link cut (the SCD pin of ``spare_00_flop_0`` moved from ``scan_26276_Q`` to
a tie-low net), the script stopped before compiling with ``FOURSTATE FAIL:
chain 0 stops after 247 cells at net scan_26276_Q``, exit status 1. The
bench run in shift mode without ``+chain_length`` printed ``ERROR shift mode
needs +chain_length=N, the longest chain's length in cells`` and
``FOURSTATE FAIL``.

The check fails on a bad input. In a copy of the RTL outside the repository,
with the line ``out_valid <= 1'b0;`` removed from the reset branch of
``out_if``, ``scripts/fourstate.py rtl --rtl COPY`` failed with
``ERROR out_valid is x at cycle 1`` to cycle 11 and ``FOURSTATE FAIL: func``,
exit status 1: the register keeps its X until the first out_clk_int edge after
the output reset ends.

The four-state run does not catch a reset synchroniser of the output domain
(``u_out_reset``) whose first stage is never reset. In a copy of the RTL with
that instance's first stage taken out of reset, both runs passed. The
synchroniser's output is X in cycles 4 to 7, between the first and the second
out_clk_int edges, but the output registers hold 0: with the reset input at X
the RTL takes the branch that is not the reset, and with the output FIFO empty
that branch loads 0 into ``out_valid``, ``out_sop`` and ``out_data``. This is
the mutant that survives in the mutant run for the same reason. It was not run
on a netlist, which would need a synthesis of the changed RTL.
