Reference model
===============

The reference model is a Python description of the Duckweed-DEMOD core, in
``model/``. It is bit-exact with the arithmetic of the specification (section
Datapath arithmetic) and follows its block pipeline, acquisition and tracking.
It writes the expected output of every test case and the per-block results
that the unit testbenches compare against. A floating-point reference of the
same algorithm and the transmitted symbols check it, so that an error shared
by the specification, the model and the RTL still shows.

============================  ================================================
file                          content
============================  ================================================
``model/arith.py``            integer arithmetic: sine table, dechirp, FFT
                              stages with block-floating scaling, peak
                              picker, path lane, combiner, Doppler update
``model/duckweed_model.py``   block sequencer and detector, from ADC frames
                              to output packets
``model/float_reference.py``  the same demodulator without quantisation
``model/channel.py``          transmitter and channel simulator
``model/gen_cases.py``        writes ``tests/cases`` and checks every case,
                              then runs the unit vector generators of
                              ``tests/`` into the same folder
``model/check_model.py``      checks the written cases against the
                              transmitted symbols
``model/check_arith.py``      floating-point checks of ``model/arith.py``
``model/noise_floor.py``      bin magnitudes, block maxima and picks of
                              noise-only blocks at a threshold
============================  ================================================

Only the standard library and numpy are used.

Bit-exact model
---------------

The model takes complete ADC frames and writes blocks of 256 dechirped samples
per channel. From a word stream it takes the frames as the interface
specification (section ADC bus) gives them: words before the first strobe
are dropped, a strobe inside a frame ends it and the broken frame is not
processed, and words after the sixteenth are dropped up to the next strobe.
It writes the blocks with the drops, repeats and Doppler phase of the
specification. When a block is complete it runs the eight searches, updates
the held delays, runs the lanes on the block before, combines them into a
decision and updates the loops. Corrections and ``dop_inc`` decided after the searches of block
``n`` are taken by the writer at the end of block ``n + 1``, as in the RTL.

The number of path lanes is not set in the model. It is read from the
``N_LANES`` localparam of ``rtl/duckweed_pkg.sv``, so the model, the cases and
the RTL always agree; it is 1. Every script takes ``--lanes`` to run another
count for a study, and ``model/check_model.py`` fails on cases written for
a count other than the one it runs.

The model has no cycle timing. It assumes that the processing of block ``n``
ends while block ``n + 1`` is written, which the specification requires, so
pipeline overrun, the search cycle count and resets in mid-stream are not
modelled. Every other figure at the output ports (the packets and their
order) is.

It runs on any ADC stream::

    python3 model/duckweed_model.py tests/cases/drift/adc.hex --blocks-json drift.json

prints one packet a line as in ``expected.hex`` and writes the per-block
results; ``--samples`` adds the dechirped samples of every block and channel,
the input of the search. The register values can be set with
``--threshold``, ``--soft-shift`` and ``--doppler-shift``, and the lane count
with ``--lanes``.

Floating-point reference
------------------------

The floating-point reference replaces every integer step: exact complex
exponentials instead of the sine table, the FFT magnitude ``|X| / 256``
instead of ``max + min / 2``, and no rounding, shifts or saturation in the
lanes and the combiner. It keeps the nominal gains of the integer datapath, so
the registers mean the same in both. It uses the same block sequencer and
detector code as the bit-exact model. A fault in that code therefore shows in
both, and only the comparison with the transmitted symbols finds it.

Register defaults
-----------------

The defaults below make every case decide without error, and are the reset
values of the interface specification (section Registers).

=============  =======  ======================================================
register       default  reason
=============  =======  ======================================================
THRESHOLD      0x0100   Noise of 100 LSB rms per ADC component gives ``magn``
                        of 54 rms per component, and 120 LSB gives 65. The
                        largest ``magn`` of a noise-only block over the 8
                        channels and bins 0 to 239 is 219 on average at 100
                        LSB and 263 at 120 LSB. Up to 85 LSB no noise-only
                        block gave a pick, and at 90 LSB 5 of 4,000 did, so
                        the detector returns to acquisition within the four
                        blocks of the specification for noise up to about 90
                        LSB. At 100 LSB 3.6 % of noise-only blocks give a pick
                        and the return takes 4.4 blocks on average, at 110 LSB
                        21 % and 7.4 blocks, and at 120 LSB 60 % and 62 blocks
                        (run threshold-1). An arrival of 400 LSB reaches about
                        3,000.
SOFT_SHIFT     20       With the strongest arrival at 400 LSB per channel the
                        cases give mean ``|soft|`` of 30 to 56 and never
                        saturate.
DOPPLER_SHIFT  8        After the step of ``doppler_step`` the loop brings
                        ``dop_inc`` within 5 % of the new offset in 10 blocks
                        and overshoots by 0.3 %. With 7 it overshoots by 29 %,
                        and with 6 it oscillates.
=============  =======  ======================================================

The combined value ``z`` grows with the square of the signal level, and both
``SOFT_SHIFT`` and ``DOPPLER_SHIFT`` act on it. With another front-end gain
both move together, one step for every 3 dB.

Channel simulator
-----------------

The transmitter sends differential QPSK, ``s(n) = s(n-1) a(n)`` with ``a(n)``
in ``exp(j (pi/4 + q pi/2))``, each symbol on one up-sweep
``exp(j phi(k))``, ``phi(k) = pi k^2 / 256 - pi k``. Every channel receives
two or more arrivals, each with its own delay and complex gain, plus a delay
offset per channel (the array geometry). The received sample of channel ``c``
at ADC frame ``k`` is the sum over arrivals of ``g s(n) exp(j phi(u - 256 n))``
at the transmitter time ``u = u0 + k - w(k) - offset_c - delay``, where ``n``
is the symbol that covers ``u``. The sweep formula is evaluated at real times,
so fractional delays and drift need no interpolation.

* Start phase: ``u0`` puts the first arrival of channel 0 in a chosen bin of
  block 0.
* Time compression: ``w(k)`` is the running sum of a piecewise constant rate
  in samples per sample, which moves every arrival and forces drops and
  repeats.
* Carrier offset: a piecewise constant frequency in cycles per sample, so a
  Doppler step is one more piece.
* White Gaussian noise on every component, then rounding and clipping to 12
  bits.
* A rotation of all channels (noise included) by a multiple of 90 degrees,
  which keeps the ADC words exact.
* Cut and missing frames: a frame can be cut by the next strobe after a given
  number of words, or be missing from the stream, as an ADC interface reset
  loses it. Each costs the chip one sample. The case generator checks that the
  word stream, framed as above, gives back exactly the whole frames.

Every stream is fixed by its seed.

Test cases
----------

Each case starts right after a reset and runs 12 blocks (about 50,000 ADC
words), except ``early_arrival`` (24 blocks), ``lost_samples`` (40 blocks),
``cut_frames`` (30 blocks) and ``loss_drift`` (40 blocks), which give the
regression benches about 16 to 30 blocks after lock. Acquisition uses block
0, tracking starts with block 2, and packets follow from block 4, so a case
of 12 blocks gives 8 packets, ``early_arrival`` 20 and ``lost_samples`` 36;
``cut_frames`` gives 25 and ``loss_drift`` 35, because a loss costs blocks
without a packet.

===============  ===============================================================
case             channel
===============  ===============================================================
workload         three arrivals a channel (0, 23.4 and 77.8 samples, gains 1,
                 0.7 and 0.45), channel offsets 0 to 1.2 samples, time
                 compression 2e-5, carrier offset 0.01 bin, noise 120 LSB
drift            arrivals at 0 and 121 samples; the delay grows by 0.35 samples
                 a block to block 6, then shrinks by 0.45 a block; carrier
                 offset 0.005 bin
doppler_step     arrivals at 0 and 40.2 samples; carrier offset 0.01 bin, then
                 0.07 bin from block 6
delay_limit      the strongest arrival of a channel is the first one (channels
                 0 to 3, bin 16), an echo 223 samples later (channels 4 and 5,
                 bin 239) or one 200 samples later (channels 6 and 7, bin 216)
                 beside a stronger echo 232 samples later (bin 248), the echoes
                 present from block 1; the delay
                 shrinks by 0.35 samples a block from block 5 and grows by 0.4
                 a block from block 7; carrier offset 0.005 bin
phase_flip       arrivals at 0 and 112 samples (bins 16 and 128), the echo the
                 stronger one on channels 4 to 7; every data symbol a turn of
                 135 or 225 degrees
startup_phase    first arrival in bin 236 of block 0, an echo 36 samples later
startup_single   a single arrival in bin 245 of block 0
channel_phase    arrivals at 0 and 57.3 samples with channel phases 45 degrees
                 apart over the full circle; checked again with every gain
                 turned by 90, 180 and 270 degrees
startup_aligned  arrivals at 0 and 64 samples with the first one already in
                 bin 16, so acquisition slips no sample
drift_fine       the delay shrinks by 0.45 samples a block from the start
                 (repeats at blocks 5, 7, 9 and 11); amplitude 80, noise 20,
                 decided with SOFT_SHIFT 14 so that a repeated sample moves the
                 soft values
early_arrival    path A in bin 236 of block 0 and path B 36 samples later, each
                 given in LSB per component: A 560 and B 250 on channels 0 to
                 3, A 250 and B 560 on channels 4 to 7 (B 620 on channel 4, the
                 strongest arrival of all); noise 40 LSB. Acquisition must slip
                 A, the earliest arrival, to bin 16
lost_samples     arrivals at 0 and 48 samples (gains 1 and 0.5), amplitude 500,
                 noise 50 LSB: a clean signal that locks and runs 30 blocks
                 more, for the benches that lose samples after lock
cut_frames       the signal of ``lost_samples`` with 40 pairs of cut frames
                 from block 8.4: frame f cut by the next strobe after 9 words,
                 frame f + 1 after 2, then 40 to 120 whole frames (20 to 60 us)
                 before the next pair
loss_drift       the signal of ``lost_samples`` without 4 frames at block 9.4,
                 and from there the arrivals drifting earlier by 1/640 sample
                 a sample (0.4 samples a block)
startup_spread   arrivals at 0, 30 and 70 samples, the first in bin 200 of
                 block 0; the last is the strongest on channels 0 to 2, the
                 second on channels 3 to 6 and the first on channel 7 alone, so
                 the first picks lie at bins 14, 230 and 200. Acquisition must
                 slip bin 200, channel 7's pick, to bin 16
===============  ===============================================================

In ``cut_frames`` the 80 samples lost in 13 blocks are more than the timing
loop, one correction a block, can follow. While the pairs come, no search
confirms a pick, so every channel keeps bin 16, lock stays high, and the
lanes integrate windows whose sweep moves by one bin with every lost sample:
the packets of blocks 9 to 21 have soft values of -5 to 2, and 8 of the 14
packets of blocks 8 to 21 decide wrongly. At block 22 every channel holds
bin 192, which is bin 16 moved 80 samples earlier. ``dmin`` is then 192, far
above the origin, so the loop requests no correction (specification,
section Timing loop), lock falls and stays low, and the decisions are right
again. The decisions of both models are therefore not checked against the
data sent in the blocks whose lanes run on a block holding a lost sample
(blocks 8 to 22 here; ``make cases`` prints their count); every other
decision is, and two symbols get no packet. In ``loss_drift`` the held
delays move to bin 11 with the loss, lock falls at block 11, the loop
requests a repeat in every block from 11 to 17 and about every 2.5 blocks
after, and lock returns at block 21 and holds to the end; the symbol of
block 11 gets no packet.

Every case keeps its register values in ``registers.hex`` (THRESHOLD,
SOFT_SHIFT, DOPPLER_SHIFT); all but ``drift_fine`` use the reset values.
``make cases`` also fails a case whose packets do not change when the model
takes a repeated sample as 0 (``drift_fine``), searches the block after
acquisition as a tracking block (``startup_aligned``) or acquires the first
pick of the lowest channel that has one instead of the earliest
(``startup_spread``). In every other case channel 0's first pick is the
earliest, so that last variant gives the same packets there.

With ``N_LANES = 1`` each channel integrates only the strongest arrival that
its search picks, and acquisition puts the earliest of the channels' first
picks at bin 16. An arrival far from bin 16 is therefore held only on a channel where it
is the strongest, so ``delay_limit`` and ``phase_flip`` give groups of channels
different strongest arrivals, as shadowing can on a hydrophone array.

In ``delay_limit`` channels 4 and 5 hold bin 239, the last bin of tracking. On
channels 6 and 7 the strongest bin of every tracking search is 248, which the
picker ignores, and they hold the echo at 216. The drift first moves every
arrival earlier. The first arrival reaches bin 15 and the repeat at block 8
moves every delay one bin later, so channels 4 and 5 hold bin 240, beyond the
picked range, and their lanes integrate there with valid references for two
symbols. The drift then turns, and the drop at block 10 falls inside the
windows of channels 6 and 7 at bin 217. By then the echo of channels 4 and 5
lies in bin 240 and no search finds it, so the first arrival, confirmed at bin
17, replaces it with an invalid reference. An arrival driven towards the block
boundary by drift is thus released once it leaves the picked range, and never
followed to bin 255. The first arrival itself stays within bins 15 to 17. It
starts in bin 3 of block 0, and the echoes are present from block 1 on, so
that every channel's first pick in the acquisition block is the first
arrival. With the echoes there, the first picks (bins 3, 226 and 235) would
span 232 samples, beyond the supported spread, and their widest gap would end
at bin 226.

Differential QPSK never changes the phase by 180 degrees between two symbols,
so ``phase_flip`` uses the largest change the alphabet has, 135 degrees. At bin
128 it already lowers the true bin below both neighbours. In all 40 tracking
searches of channels 4 to 7 the split-peak rule merged bins 127 and 129 into
the pick at 128, which the lanes hold from the second search on; without the
rule they would sit one bin off. The split echo is the strongest bin of
these channels, yet it never moves the timing loop: ``dmin`` comes from the
first arrival on channels 0 to 3, and no correction is requested.

Some rules take effect only with two or more lanes, and one lane cannot
exercise them:

* the combining of several arrivals of one channel, the choice among several
  free lane slots, and a held delay kept in one slot while another is
  replaced;
* the separation and relative limits of the picker, which decide only the
  second and later picks (the search unit testbench checks them with up to
  four picks);
* a split peak of an arrival that is not the strongest of its channel;
* in ``drift`` the echo at bins 136 to 138, which is never held, so its
  drop and repeat straddle only windows at bins 15 to 17. ``delay_limit``
  gives corrected boundaries inside windows at bins 217 (drop) and 240
  (repeat).

``python3 model/gen_cases.py --lanes 2 --out build/cases2`` runs every case
at two lanes. All eight pass, and ``drift`` then also checks its drop and
repeat inside the windows of the echo at bins 137 and 138.

Results
-------

``make cases`` (``python3 model/gen_cases.py --out tests/cases``, 10 s with
the unit vectors) printed:

==============  =========  =======  =============  =============  ===========  =======  ==========
case            ADC words  packets  errors         corrections    held         dop_inc  mean
                                    model / float  block: s       delays                ``|soft|``
==============  =========  =======  =============  =============  ===========  =======  ==========
workload        50,496     8        0 / 0          5: -1, 7: +1,  15 to 17,    424      31.7
                                                   9: -1          40, 41
drift           49,872     8        0 / 0          7: +1, 11: -1  15 to 17     644      36.1
doppler_step    51,776     8        0 / 0          none           16           3,293    44.6
delay_limit     53,040     8        0 / 0          8: -1, 10: +1  15 to 17,    168      29.6
                                                                  216, 217,
                                                                  239, 240
phase_flip      52,096     8        0 / 0          none           16, 128      5        49.9
startup_phase   52,672     8        0 / 0          none           16           -17      54.9
startup_single  52,816     8        0 / 0          none           16           12       55.6
channel_phase   50,816     8        0 / 0          none           16           643      54.7
==============  =========  =======  =============  =============  ===========  =======  ==========

For the cases ``cut_frames`` and ``loss_drift``, ``make cases`` (22.7 s with
the unit vectors, all 14 cases, 0 problems) printed:

==========  =========  =======  ===========  =============  ===========  ==========
case        ADC words  packets  errors       corrections    held         mean
                                model /      block: s       delays       ``|soft|``
                                float
==========  =========  =======  ===========  =============  ===========  ==========
cut_frames  124,504    25       0 / 0 (14    none           16, 192      41.8
                                unchecked)
loss_drift  164,784    35       0 / 0        15 repeats,    11 to 16     65.1
                                             blocks 13 to
                                             38
==========  =========  =======  ===========  =============  ===========  ==========

For ``startup_spread``, ``make cases`` (27.9 s with the unit vectors, all
15 cases, 0 problems) printed 52,096 ADC words, 8 packets, 0 / 0 errors, no
corrections, held delays 16, 46 and 86, ``dop_inc`` -5, a mean ``|soft|`` of
55.8 and acquisition at bin 200 (gap 186, channel 7 in ``blocks.json``). The
model that acquires channel 0's first pick (bin 14) gave 7 packets, all
different.
``python3 model/check_model.py`` then gave ``CHECK PASS`` on all 15 cases.

No soft value saturated and no ADC word clipped. ``startup_phase`` and
``startup_single`` acquired at bins 236 and 245, ``delay_limit`` at bin 3. The
three turned copies of ``channel_phase`` gave the same 8 decisions, without
error. In ``delay_limit`` 26 tracking searches had their strongest bin in bins
240 to 255; in ``phase_flip`` 36 held a merged split peak.

``python3 model/check_model.py --long`` checked every file against the
simulation, the model and the transmitted symbols (``CHECK PASS``), and ran
every channel for 48 blocks: 44 packets each, no decision error in either
model, ``dop_inc`` within 1/100 bin of the final carrier offset (for example
4,584 against 4,588 in ``doppler_step``), and 18 timing corrections in
``drift`` and 17 in ``delay_limit``. On this change it was run for the two
new cases only (``--long --case cut_frames --case loss_drift``, ``CHECK
PASS``): 43 packets each, no decision error outside the blocks with lost
samples, and 18 timing corrections in ``loss_drift``, whose drift goes on.
``python3 model/check_model.py --corrupt --case workload`` turns the third expected packet and fails as it must
(``CHECK FAIL (2 problems)``: the packet differs from the model and its
decision from the transmitted symbol).

``make cases-check`` wrote the cases and the four unit vector files into
``build/cases`` and found them equal to ``tests/cases``. The unit testbenches
``search``, ``path_lane``, ``detector`` and ``dechirp`` pass on these vectors
(``BENCH PASS``).

``python3 model/check_arith.py`` (``ARITH PASS``) checks the sine table
against ``8191 sin``, the FFT scaled by ``2^e`` against ``256 ifft`` (the
``exp(+j 2 pi k m / 256)`` kernel) within its quantisation bound over 40
blocks, that a delayed up-sweep dechirped bit-exactly peaks and is picked in
bin ``d``, and that a lane returns the symbol of its window for corrections of
-1, 0 and +1.

Limits
------

* The Doppler error is decision-directed, so the loop pulls in only from a
  rotation below 45 degrees per symbol (1/8 bin). In a 40-block run of the
  workload channel a start with 0.12 bin passed and one with 0.15 bin locked
  with every decision turned by 90 degrees.
* The soft values and the Doppler loop gain follow the square of the signal
  level; there is no gain control.
* The floating-point reference shares the sequencer and detector code with
  the bit-exact model (see above).
* Cycle timing, overrun and resets are not modelled; the top-level testbench
  covers them.
