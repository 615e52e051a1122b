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
                        channels and all 256 bins is 220 on average at 100
                        LSB and 264 at 120 LSB. Up to 85 LSB no noise-only
                        block gave a pick, and at 90 LSB 5 of 4,000 did, so
                        the detector returns to acquisition within the four
                        blocks of the specification for noise up to about 90
                        LSB. At 100 LSB 3.8 % of noise-only blocks give a pick
                        and the return takes 4.4 blocks on average, at 110 LSB
                        22 % and 7.7 blocks, and at 120 LSB 62 % and 75 blocks
                        (run threshold-3). An arrival of 400 LSB reaches about
                        3,000.
SOFT_SHIFT     20       With the strongest arrival at 400 LSB per channel the
                        cases give mean ``|soft|`` of 30 to 56 and never
                        saturate.
DOPPLER_SHIFT  8        After the step of ``doppler_step`` the loop brings
                        ``dop_inc`` within 5 % of the new offset in 10 blocks
                        and overshoots by 0.3 %. With 7 it overshoots by 29 %,
                        and with 6 it oscillates.
=============  =======  ======================================================

Run threshold-3 is ``model/noise_floor.py`` on the model of ``e79032d``,
whose searches of tracking pick every bin, as acquisition does; a pick at
any bin holds off a loss of signal.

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
words), except ``early_arrival`` (28 blocks), ``cut_frames`` (34),
``lost_samples`` and ``loss_drift`` (40), ``long_loss_1`` to ``long_loss_3``
(50), the four ``wide_spread`` cases (52) and ``first_arrival_1`` to
``first_arrival_3`` (58). The longer cases give the regression benches about
16 packets after lock, or room for a loss after lock and for lock to return.
Acquisition uses block 0, tracking starts with block 2, and packets follow
from block 4. A case of 12 blocks therefore gives 8 packets,
``early_arrival`` 24, ``lost_samples`` 36, each ``long_loss`` case 46 and
each ``first_arrival`` case 54. ``cut_frames`` gives 27, ``loss_drift`` 35
and each ``wide_spread`` case 45, because a loss, a slip or a return to
acquisition costs blocks without a packet. Lock rises at block 10 at the
earliest, after four blocks of the timing loop near the origin and six
compared blocks of every held arrival (specification, section Acquisition and tracking).

====================  ===========================================================
case                  channel
====================  ===========================================================
workload              three arrivals a channel (0, 23.4 and 77.8 samples, gains
                      1, 0.7 and 0.45), channel offsets 0 to 1.2 samples, time
                      compression 2e-5, carrier offset 0.01 bin, noise 120 LSB
drift                 arrivals at 0 and 121 samples; the delay grows by 0.35
                      samples a block to block 6, then shrinks by 0.45 a block;
                      carrier offset 0.005 bin
doppler_step          arrivals at 0 and 40.2 samples; carrier offset 0.01 bin,
                      then 0.07 bin from block 6
delay_limit           the strongest arrival of a channel is the first one
                      (channels 0 to 3, bin 16), an echo 223 samples later
                      (channels 4 and 5, bin 239) or one 200 samples later
                      (channels 6 and 7, bin 216) beside a stronger echo 224
                      samples later (bin 240, the end of the supported spread),
                      the echoes present from block 1; the delay shrinks by 0.35
                      samples a block from block 5 and grows by 0.4 a block from
                      block 7; carrier offset 0.005 bin
phase_flip            arrivals at 0 and 112 samples (bins 16 and 128), the echo
                      the stronger one on channels 4 to 7; every data symbol a
                      turn of 135 or 225 degrees
startup_phase         first arrival in bin 236 of block 0, an echo 36 samples
                      later
startup_single        a single arrival in bin 245 of block 0
channel_phase         arrivals at 0 and 57.3 samples with channel phases 45
                      degrees apart over the full circle; checked again with
                      every gain turned by 90, 180 and 270 degrees
startup_aligned       arrivals at 0 and 64 samples with the first one already in
                      bin 16, so acquisition slips no sample
drift_fine            the delay shrinks by 0.45 samples a block from the start
                      (repeats at blocks 5, 7, 9 and 11); amplitude 80, noise
                      20, decided with SOFT_SHIFT 14 so that a repeated sample
                      moves the soft values
early_arrival         path A in bin 236 of block 0 and path B 36 samples later,
                      each given in LSB per component: A 560 and B 250 on
                      channels 0 to 3, A 250 and B 560 on channels 4 to 7 (B
                      620 on channel 4, the strongest arrival of all); noise 40
                      LSB. Acquisition must slip A, the earliest arrival, to bin
                      16
lost_samples          arrivals at 0 and 48 samples (gains 1 and 0.5), amplitude
                      500, noise 50 LSB: a clean signal that locks and runs 30
                      blocks more, for the benches that lose samples after lock
cut_frames            the signal of ``lost_samples`` with 40 pairs of cut frames
                      from block 12.4: frame f cut by the next strobe after 9
                      words, frame f + 1 after 2, then 40 to 120 whole frames
                      (20 to 60 us) before the next pair
loss_drift            the signal of ``lost_samples`` without 4 frames at block
                      9.4, and from there the arrivals drifting earlier by 1/640
                      sample a sample (0.4 samples a block)
startup_spread        arrivals at 0, 30 and 70 samples, the first in bin 200 of
                      block 0; the last is the strongest on channels 0 to 2, the
                      second on channels 3 to 6 and the first on channel 7
                      alone, so the first picks lie at bins 14, 230 and 200.
                      Acquisition must slip bin 200, channel 7's pick, to bin 16
wide_spread_a         arrival A in bin 188.49 of block 0 and B 219.76 samples
                      later on every channel, with gains in LSB per component of
                      A 620 (channel 0) or 560 (channels 1 to 3) and B 250, and
                      of A 250 and B 560 on channels 4 to 7; noise 40 LSB
wide_spread_b         A in bin 119.96 alone on channels 0 to 3 (620 on channel
                      0, 560 on the others) and B 195.09 samples later alone on
                      channels 4 to 7 (560); noise 40 LSB
wide_spread_c         A in bin 102.59 alone on channels 0 to 6 (620 on channel
                      0, 560 on the others) and B 148.03 samples later alone on
                      channel 7 (560); noise 40 LSB
wide_spread_c_drift   A in bin 38.57 on channels 0 to 6 as in ``wide_spread_c``
                      and B 222.6 samples later on channel 7 (350), every
                      arrival drifting earlier by 1/512 sample a sample (0.5
                      samples a block)
long_loss_1 to 3      on every channel a first arrival of 441 to 579 LSB per
                      component and one echo of 107 to 247 LSB, noise 50 LSB;
                      the first arrival in bin 26.24, 201.27 and 101.99 of block
                      0 and the echo 99.1, 78.7 and 9.5 samples later in
                      ``long_loss_1``, ``_2`` and ``_3``
first_arrival_1 to 3  on every channel a first arrival of 408 to 588 LSB per
                      component and one echo at 0.3 to 0.5 of its amplitude,
                      noise 40 LSB; the first arrival in bin 202.31, 213.83 and
                      187.96 of block 0 and the echo 31.52, 32.87 and 31.77
                      samples later in ``first_arrival_1``, ``_2`` and ``_3``
====================  ===========================================================

In ``cut_frames`` the 80 samples lost in about 13 blocks from block 12.4 are
more than the timing loop, one correction a block, can follow. While the pairs
come, no search confirms a pick, so every channel keeps bin 16 and the lanes
integrate windows whose sweep moves by one bin with every lost sample. Lock,
high from block 10, falls at block 15, when the picks reach bin 253 (block
15), bin 250 (block 16) and, on channel 5, bin 242 (block 17), more than 225
bins after ``dmin``, which is 16, and so before the origin. The other
channels pick bin 241 in block 17, which is held only once confirmed, and no
pick is. Lock rises again at block 21, when the picks have moved on to bins
201 to 234 without being confirmed and every channel still holds bin 16.
At block 26 every channel holds bin 192, which is bin 16 moved 80 samples
earlier, ``dmin`` is 192 and lock falls. After six blocks with ``e > 18``
(loss of timing) the detector returns to acquisition at block 32 and slips bin
192 to bin 16 (176 samples). The case ends with block 33, before lock can
return (the case run of section Results). Run for 48 blocks, as
``model/check_model.py --long`` runs it (a scratch run of that channel on
commit ``dac2f92``), the model holds bin 16 again from block 35 and raises
lock at block 42. The decisions of both
models are not checked against the data sent in the blocks whose lanes run on
a block holding a lost sample (blocks 12 to 26 here; ``make cases`` prints
their count). In them 10 of the 14 packets decide wrongly, 5 of them while
lock is high (blocks 13, 14, 21, 22 and 25). Every other decision is checked
and right, and two symbols get no packet. In ``loss_drift`` the held delays
move to bin 11 with the loss, lock falls at block 11, the loop requests a
repeat in every block from 11 to 17 and about every 2.5 blocks after, and lock
returns at block 21 and holds to the end; the symbol of block 11 gets no
packet.

The ``wide_spread`` cases start with two arrivals 148 to 223 samples apart, A
the strongest arrival of all. The first picks of one block cannot tell A and B
``s`` samples apart from the same bins ``256 - s`` apart in the other order,
and in each case acquisition takes B for the earliest arrival (bins 152, 59,
251 and 5 in cases a, b, c and c_drift). It slips B to bin 16, and A is held
``256 - s`` bins after it, where its window holds its next symbol. The
symbol alignment check then finds A one symbol ahead and slips it to bin 16,
from bin 52 at block 8 in case a, bin 77 at block 8 in b, bin 123 at block 10
in c and bin 48 at block 13 in c_drift. The three blocks after the slip give
no packet, as after acquisition, and lock rises at block 18, 18, 22 and 24.
The packets up to the slip combine an arrival one symbol ahead while lock is
low, so their decisions are not checked against the data sent (5, 5, 7 and 10
packets, of which 4, 0, 1 and 2 are wrong). Every later decision is checked
and right. In the last block with lock, the channels of A hold bin 16 (bin 15
in c_drift), and the channels whose strongest arrival is B hold it at 236,
211, 163 and 237, within 1.5 bins of 16 + s. ``make cases`` fails a
``wide_spread`` case without an alignment slip, or with a channel that misses
its arrival (``delays.hex``) there by more than one bin at the origin or 1.5
bins elsewhere.

``long_loss_1`` to ``long_loss_3`` hold no loss. They lock at block 10 and
hold lock and bin 16 to their last block. Their regression bench makes the
loss at the ports (verification plan, section Regression benches).

Every case keeps its register values in ``registers.hex`` (THRESHOLD,
SOFT_SHIFT, DOPPLER_SHIFT); all but ``drift_fine`` use the reset values.
``make cases`` also fails a case whose packets do not change when the model
takes a repeated sample as 0 (``drift_fine``), searches the block after
acquisition as a tracking block (``startup_aligned``) or acquires the first
pick of the lowest channel that has one instead of the earliest
(``startup_spread``), and a case that must end locked (``loss_drift`` and the
``long_loss`` cases) without lock in its last block. In every other case but
the ``wide_spread`` ones, channel 0's first pick is the one that acquisition
takes, so the last variant gives the same packets there. In the
``wide_spread`` cases channel 0's first pick is A, which acquisition does not
take.

With ``N_LANES = 1`` each channel integrates only the strongest arrival that
its search picks, and acquisition with the symbol alignment check puts the
earliest arrival at bin 16. An arrival far from bin 16 is therefore held only
on a channel where it is the strongest, so ``delay_limit``, ``phase_flip`` and
the ``wide_spread`` cases give groups of channels different strongest
arrivals, as shadowing can on a hydrophone array.

In ``delay_limit`` tracking holds the first arrival at bin 16 on channels 0
to 3, the echo 223 samples later at bin 239 on channels 4 and 5, and on
channels 6 and 7 the stronger echo 224 samples later at bin 240, the end of
the supported spread (confirmed in block 3). The drift first moves every
arrival earlier: in block 5 the picks lie at bins 15, 238 and 239, and the
first arrival, held at 15 from block 6, gives ``dmin`` 15 and a repeat at
block 8. The drift then turns, and from block 8 the channels hold bins 17,
240 and 241. The repeat at block 8 and the drop at block 10 both fall inside
the windows at bins 17, 240 and 241. In blocks 9 and 11 the first arrival is
picked at bin 18 while ``dmin`` is 17; in block 9 channels 6 and 7 pick
their echo 224 samples after it at bin 242: 225 bins after ``dmin``, which is
not taken as an arrival before the origin, and never held. Each slot at bins
240 and 241 is compared in six blocks with no arrival counted ahead by block
10, as every other slot is, so lock rises at block 10, the earliest block it
can, and is high to the end of the case at block 11. The held delay of the
first arrival stays within bins 15 to 17. The first arrival starts in bin 3
of block 0, and the echoes are present from block 1 on, so that every
channel's first pick in the acquisition block is the first arrival. With the
echoes there, the first picks (bins 3, 226 and 227) would span 224 samples,
and their widest gap would end at bin 226. All of this is the case run on
commit ``dac2f92`` (``blocks.json``; see Results).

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
  gives its repeat and its drop inside windows at bins 17, 240 and 241.

``python3 model/gen_cases.py --lanes 2 --out build/cases2`` runs every case at
two lanes. On commit ``dac2f92`` it took 49.5 s and reported 4 problems in
two cases. ``startup_spread`` does not lock within its 12 blocks, and
``loss_drift`` decides one symbol wrongly in both models and leaves none
without a packet. Every other case passes, and ``drift`` then also checks its
drop and repeat inside the windows of the echo held at bins 136 and 137. Two
lanes are a study, not the design, and these two were not examined further.

Results
-------

The case run is ``python3 model/gen_cases.py --out build/cases`` on commit
``dac2f92``, whose model is that of ``e79032d``: it wrote the 25 cases and
the unit vectors in 45.3 s and reported 0 problems, and its files equal
``tests/cases`` (``diff -r -q``, as ``make cases-check`` compares them; the
generator does not write ``pending_scope``). The table gives its figures. The
lock column gives the blocks whose record in ``blocks.json`` has lock set,
and the errors of the packets that are not checked against the data sent
(see above) are left out of the errors column.

.. list-table::
   :header-rows: 1
   :widths: 17 8 7 11 14 14 11 7 7 8

   * - case
     - ADC words
     - packets
     - errors model / float
     - corrections (block: s)
     - held delays
     - lock (blocks)
     - acquired bin
     - dop_inc
     - mean ``|soft|``
   * - workload
     - 50,496
     - 8
     - 0 / 0
     - 5: -1, 7: +1, 9: -1
     - 15 to 17, 40, 41
     - none
     - 101
     - 424
     - 31.7
   * - drift
     - 49,872
     - 8
     - 0 / 0
     - 7: +1, 11: -1
     - 15 to 17
     - none
     - 61
     - 644
     - 36.1
   * - doppler_step
     - 51,776
     - 8
     - 0 / 0
     - none
     - 16
     - 10 to 11
     - 180
     - 3,293
     - 44.6
   * - delay_limit
     - 53,040
     - 8
     - 0 / 0
     - 8: -1, 10: +1
     - 15 to 17, 239 to 241
     - 10 to 11
     - 3
     - 171
     - 31.9
   * - phase_flip
     - 52,096
     - 8
     - 0 / 0
     - none
     - 16, 128
     - 10 to 11
     - 200
     - 5
     - 49.9
   * - startup_phase
     - 52,672
     - 8
     - 0 / 0
     - none
     - 16
     - 10 to 11
     - 236
     - -17
     - 54.9
   * - startup_single
     - 52,816
     - 8
     - 0 / 0
     - none
     - 16
     - 10 to 11
     - 245
     - 12
     - 55.6
   * - channel_phase
     - 50,816
     - 8
     - 0 / 0
     - none
     - 16
     - 10 to 11
     - 120
     - 643
     - 54.7
   * - startup_aligned
     - 49,152
     - 8
     - 0 / 0
     - none
     - 16
     - 10 to 11
     - 16
     - -9
     - 55.2
   * - drift_fine
     - 49,792
     - 8
     - 0 / 0
     - 5: -1, 7: -1, 9: -1, 11: -1
     - 15 to 17
     - 10 to 11
     - 60
     - 5
     - 98.2
   * - early_arrival
     - 118,208
     - 24
     - 0 / 0
     - none
     - 16, 52
     - 10 to 27
     - 236
     - -17
     - 111.1
   * - lost_samples
     - 165,024
     - 36
     - 0 / 0
     - none
     - 16
     - 10 to 39
     - 90
     - -11
     - 86.2
   * - cut_frames
     - 140,888
     - 27
     - 0 / 0 (14 not checked)
     - none
     - 16, 192
     - 10 to 14, 21 to 25
     - 90, then 192
     - -4
     - 45.0
   * - loss_drift
     - 164,784
     - 35
     - 0 / 0
     - 15 repeats, blocks 13 to 38
     - 11 to 16
     - 10, 21 to 39
     - 90
     - 6
     - 65.1
   * - startup_spread
     - 52,096
     - 8
     - 0 / 0
     - none
     - 16, 46, 86
     - 10 to 11
     - 200
     - -5
     - 55.8
   * - wide_spread_a
     - 215,744
     - 45
     - 0 / 0 (5 not checked)
     - 4 drops and 4 repeats, blocks 13 to 49
     - 15 to 17, 52, 235, 236
     - 18 to 51
     - 152
     - 5
     - 64.2
   * - wide_spread_b
     - 214,656
     - 45
     - 0 / 0 (5 not checked)
     - none
     - 16, 77, 211
     - 18 to 51
     - 59
     - -7
     - 101.8
   * - wide_spread_c
     - 218,480
     - 45
     - 0 / 0 (7 not checked)
     - 15: +1
     - 16, 17, 123, 163, 164
     - 22 to 51
     - 251
     - 15
     - 54.7
   * - wide_spread_c_drift
     - 217,056
     - 45
     - 0 / 0 (10 not checked)
     - 22 repeats, blocks 5 to 50
     - 14 to 16, 47 to 50, 237, 238
     - 24 to 51
     - 5
     - 17
     - 71.4
   * - long_loss_1
     - 204,960
     - 46
     - 0 / 0
     - none
     - 16
     - 10 to 49
     - 26
     - -7
     - 73.5
   * - long_loss_2
     - 207,760
     - 46
     - 0 / 0
     - 5: -1
     - 15, 16
     - 10 to 49
     - 202
     - -10
     - 75.3
   * - long_loss_3
     - 206,176
     - 46
     - 0 / 0
     - none
     - 16
     - 10 to 49
     - 102
     - 0
     - 94.9
   * - first_arrival_1
     - 240,544
     - 54
     - 0 / 0
     - none
     - 16
     - 10 to 57
     - 202
     - 7
     - 62.1
   * - first_arrival_2
     - 240,736
     - 54
     - 0 / 0
     - none
     - 16
     - 10 to 57
     - 214
     - 5
     - 76.7
   * - first_arrival_3
     - 240,320
     - 54
     - 0 / 0
     - none
     - 16
     - 10 to 57
     - 188
     - -7
     - 84.5

With the repeated sample taken as 0, ``drift_fine`` gave 7 of its 8 packets
differently. With the block after acquisition searched as a tracking block,
``startup_aligned`` gave 9 packets, and none of the first 8 equals the
model's. In ``startup_spread`` acquisition took bin 200 (gap 186, channel 7
in ``blocks.json``), and the model that acquires channel 0's first pick (bin
14) instead gave 6 packets, none equal to the model's.

No ADC word clipped, and soft values saturated only in ``wide_spread_b``, 2
of its 90. The three turned copies of ``channel_phase`` gave the same 8
decisions, without error. In ``delay_limit`` 2 tracking searches had their
strongest bin in bins 242 to 255, where tracking holds no pick (channels 6
and 7 in block 9), and in ``cut_frames`` 16 (blocks 15 and 16); in
``phase_flip`` 36 held a merged split peak.

``python3 model/check_model.py --long`` on commit ``dac2f92`` checked every
file of the 25 cases against the simulation, the model and the transmitted
symbols, ran every case's channel for 48 blocks and ended with ``CHECK PASS``
in 56.2 s. It gave 44 packets in 19 cases, 43 in ``loss_drift``, 41 in each ``wide_spread`` case and 39 in
``cut_frames``, no decision error in either model, and ``dop_inc`` within
1/100 bin of the final carrier offset (for example 4,584 against 4,588 in
``doppler_step``), with 18 timing corrections in ``drift`` and in
``loss_drift`` and 17 in ``delay_limit``. Its check of the symbols without a
packet takes the packets between two starts of tracking (an alignment slip,
or an acquisition after a loss of timing or of signal) one stretch at a
time, so the symbols skipped where tracking starts again are allowed; on
commit ``1e13290`` the four ``wide_spread`` cases and ``cut_frames`` failed
on that count alone, with every decision right.

Over 48 blocks the delay of ``delay_limit`` grows by 0.4 samples a block from
block 7. After the repeat at block 8 the timing loop drops a sample 16 times
from block 10, about every 2.5 blocks, and between the drops the first arrival
is picked at bin 17 or 18 and held at 16 or 17. Channels 4 and 5 hold their
echo 223 samples later at bins 239 and 240, and channels 6 and 7 their echo
224 samples later at bins 240 and 241. In 9 blocks from block 9 to 46, in
which the first arrival is picked at bin 18 while ``dmin`` is 17, one or both
of channels 6 and 7 pick that echo at bin 242: 225 bins after ``dmin``, never
held and not taken as an arrival before the origin. Lock rises at block 10
and is high to block 47 except in blocks 21, 42 and 43: there the symbol
alignment check counts the echo held at bin 240 or 241 one symbol ahead
(channel 7 once, in block 21, and channel 6 twice, in blocks 42 and 43), and
a slot held from bin 240 on needs ``A = 0`` for lock. The count returns to 0
with the next block against it, well before the four that slip, and lock
returns. All 44 decisions are right
in both models (a scratch run of that channel on commit ``dac2f92`` gives
these blocks; its packet count and its 17 corrections equal those of
``check_model.py --long``). The 12-block case and its top-level run end at
block 11, with lock high from block 10.

``python3 model/check_model.py --corrupt --case workload`` turns the third
expected packet and fails as it must (on commit ``dac2f92``,
``CHECK FAIL (2 problems)``: the packet differs from the model and its
decision from the transmitted symbol).

On these vectors the unit testbenches pass
(``make unit-search unit-path_lane unit-detector unit-dechirp JOBS=1`` on
commit ``dac2f92``, 54 s, ``BENCH PASS`` each): ``search`` on 34 cases with
``search_cycles`` 1,293, ``path_lane`` with 102 lane results, ``detector``
with 18 cases, 251 blocks and 3,617 checks, and ``dechirp`` with 1,026 frames
in 4 blocks, each with 0 errors.

``python3 model/check_arith.py`` (``ARITH PASS`` on commit ``dac2f92``) checks
the sine table against ``8191 sin``, the FFT scaled by ``2^e`` against
``256 ifft`` (the ``exp(+j 2 pi k m / 256)`` kernel) within its quantisation
bound over 40 blocks, that a delayed up-sweep dechirped bit-exactly peaks and
is picked in bin ``d``, and that a lane returns the symbol of its window for
corrections of -1, 0 and +1.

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
