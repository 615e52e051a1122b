Duckweed-DEMOD specification
============================

Duckweed-DEMOD is the receive baseband of a subsea acoustic modem for
hydrophone arrays. It takes eight channels from an external ADC, removes the
linear frequency sweep that carries each data symbol, finds the strongest
arrivals of every channel with a 256-point FFT, integrates each arrival in a
path lane, and combines paths and channels into QPSK soft decisions that leave
on an 8-bit output bus. It is a standalone chip in IHP SG13G2, with a pad ring
of 76 bonded pads, clocked at 117.5 MHz.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Port and register detail is in
the interface specification.

Signal and symbols
------------------

Each data symbol is one repetition of a linear up-sweep of N = 256 samples at
2 Msps per channel. With the sweep phase

.. math::

   \phi(k) = \pi k^2 / 256 - \pi k, \qquad k = 0 \ldots 255

(periodic with period 256), a path of delay ``d`` samples, seen through the
chip's reference down-sweep ``exp(-j phi(k))``, becomes the tone
``exp(-j 2 pi k d / 256)`` times the constant ``exp(j psi(d))`` with
``psi(d) = pi d^2 / 256 + pi d``. The search transform uses the
``exp(+j 2 pi k m / 256)`` kernel, so a path of delay ``d`` shows up in bin
``m = d``. The symbol carried by a path of delay ``d`` changes at sample
``k = d`` of each block, so one symbol lies in the window ``[d, 256 + d)``.

Symbols are differentially encoded QPSK. The transmitter sends
``s(n) = s(n-1) * a(n)`` with ``a(n)`` in ``{exp(j pi/4 + j q pi/2)}``, and the
chip decides ``a(n)`` from ``y(n) * conj(y(n-1))`` of every path. The
phase reference is therefore the previous symbol of the same path, and the
decisions do not depend on the channel phase. The Gray mapping of the two
bits is ``b0 = (Re a < 0)``, ``b1 = (Im a < 0)``.

Block pipeline
--------------

A block is 256 consecutive samples of every channel. Blocks are numbered from
0 after each reset of the core datapath; block ``n`` is written to history slot
``n mod 3``. While the input writer fills block ``n + 1``, the core processes
block ``n`` channel by channel:

#. The search transforms block ``n`` of channel ``c`` in bank ``c`` and picks
   its strongest arrivals.
#. The detector updates the held arrival delays of channel ``c``.
#. The path lanes integrate block ``n - 1`` of channel ``c`` over the window of
   each held arrival. The window spans slots ``n - 1`` and ``n``.
#. The search moves to channel ``c + 1`` as soon as it has finished channel
   ``c``. The lanes move to channel ``c + 1`` when they have finished channel
   ``c`` and the search has finished channel ``c + 1``.

After the lanes of channel 7 the detector combines the 8 x ``N_LANES`` lane
outputs, decides symbol ``n - 1``, queues its packet and updates the tracking
loops. A timing or Doppler correction decided while block ``n + 1`` is being
written takes effect at the start of block ``n + 2``.

Each search starts on events: the block is complete, the previous channel's
search is done, and the lanes are out of its bank. If block ``n + 1``
completes before the processing of block ``n`` has finished, the sticky
pipeline-overrun status bit is set and block ``n + 1`` is processed when the
pipeline is free. Only one completed block is queued; a further block that
completes while one is queued is not processed and sets the same bit.

The pipeline starts after each reset of the core datapath in acquisition
(see `Acquisition and tracking`_). Lanes, loops and decisions start only from
the second searched block of tracking, so the first packet after a reset is a
real symbol and no window reads a slot that was not written since the reset.

Throughput
----------

At the aggregate input rate of one complex sample per 7.3 core cycles (ADC
clock 31.06 ns) a block takes 256 x 8 x 7.3 = 14,950 core cycles, and 14,892
when a sample is repeated. Eight searches, the last channel's lanes and the
input latency must fit in that time, so each search has a design target of
1,780 cycles, against the requirement of 1,880.

Memory and crossbar
-------------------

Eight single-port macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``) form the
history store. Bank ``c`` holds channel ``c``.

=============  ==========================================================
words          content
=============  ==========================================================
0 to 127       history slot 0
128 to 255     history slot 1
256 to 383     history slot 2
384 to 511     working copy of the search
=============  ==========================================================

Word ``s * 128 + i`` of a slot holds samples ``2i`` (bits 31:0) and ``2i + 1``
(bits 63:32). A sample is ``{I[15:0], Q[15:0]}`` in two's complement.

There are ``2 + N_LANES`` requesters: the input writer W (index 0, writes
only), the search S (index 1, reads and writes) and the lanes L0 to
L(N_LANES-1) (indices 2 and up, reads only). Every requester can address every
bank.

Access rule. A free-running counter ``t`` (0 to 7) counts core cycles. In the
cycle where a requester's request register R0 holds a request for bank ``b``:

* if ``(b + t) mod 8 = 0`` the cycle belongs to W;
* otherwise it belongs to the bank's owner: the search while it searches that
  channel, or the lanes while they integrate it. Lane ``l`` uses the owner
  cycles with ``((b + t) mod 8 - 1) mod N_LANES = l``.

The sequencer in the detector gives a bank to the search or to the lanes, never
to both, so no two requests meet on one bank in one cycle. The crossbar selects
by this rule and has no arbitration; assertions check it. A read of a word that
W wrote in an earlier cycle returns the new data, because both pass through the
same bank pipeline in order.

Latency. Every read has the latency ``L = BANK_LATENCY = 5`` core cycles from
the requester's request register R0 to its read-data register X5:

=====  ==================================================================
stage  register
=====  ==================================================================
R0     requester's request register
S1     spine register, one copy per bank column
B2     bank request register at the macro pins
(3)    macro clock edge
D4     macro output register, beside the macro's A_DOUT pins
X5     requester's read-data register, after the 8:1 return select
=====  ==================================================================

Requesters are written for any ``L`` from 4 to 7. Macro ties: ``A_DLY = 1``,
``A_BIST_EN = 0`` and the other BIST inputs 0; ``A_MEN`` and ``A_REN`` or
``A_WEN`` only in cycles with an access; ``A_BM`` enables the written half of
the word (``wmask[0]``: bits 31:0, ``wmask[1]``: bits 63:32).

Datapath arithmetic
-------------------

This section is the bit-exact definition that the RTL and ``model/`` share.
``>>>`` is an arithmetic shift right (floor). ``sat_w(x)`` clamps to the
signed ``w``-bit range ``[-(2^(w-1)-1), 2^(w-1)-1]`` (symmetric).

Sine table. ``T[j] = round(8191 * sin(pi j / 512))`` for ``j = 0 .. 256``
(257 entries, a quarter wave). For a 10-bit phase index ``i`` with quadrant
``q = i[9:8]`` and ``r = i[7:0]``:

=====  ============  =============
q      sinT(i)       cosT(i)
=====  ============  =============
0      T[r]          T[256 - r]
1      T[256 - r]    -T[r]
2      -T[r]         -T[256 - r]
3      -T[256 - r]   T[r]
=====  ============  =============

Input. ADC words are 12-bit two's complement. A complex sample is
``x = xI + j xQ`` of one channel.

Dechirp. For sample ``k`` of a block (0 to 255) the reference phase in units
of ``2^-24`` turn is ``P(k) = (k^2 * 2^15 - k * 2^23) mod 2^24``. The Doppler
correction phase ``D`` (24 bits, common to all channels) is 0 after a reset
of the core datapath and advances by ``dop_inc`` (24-bit signed) after every
complete ADC frame received, including frames that are dropped: frame ``f``
uses ``D(f)``, and ``D(f + 1) = (D(f) + dop_inc) mod 2^24``. A repeated sample
uses the ``D`` of the frame it repeats. The dechirp loads ``dop_inc`` from the
detector when it writes the last sample of a block. The advance after that
sample still uses the old value, and every later frame uses the new one. The
value loaded at the end of block ``n + 1`` is the one decided after the
searches of block ``n``. With ``i = ((P(k) + D) mod 2^24) >> 14``:

* ``yI = (xI * cosT(i) + xQ * sinT(i)) >>> 10``
* ``yQ = (xQ * cosT(i) - xI * sinT(i)) >>> 10``

Both fit 16 bits without saturation.

FFT. The search computes ``X[m] = sum_k x[k] exp(+j 2 pi k m / 256)`` by four
radix-4 decimation-in-frequency stages in place. Stage ``s`` (1 to 4) has
sub-transform size ``M = 256 / 4^(s-1)`` and quarter ``Q = M / 4``. For each
sub-transform base ``B`` (a multiple of ``M``) and ``r = 0 .. Q - 1``, with
``a_p = x[B + r + p Q]``:

* ``b0 = a0 + a1 + a2 + a3``
* ``b1 = a0 + j a1 - a2 - j a3``
* ``b2 = a0 - a1 + a2 - a3``
* ``b3 = a0 - j a1 - a2 + j a3``
* ``c_p = b_p >>> sh_s`` (real and imaginary parts separately)
* twiddle index ``tw = p * r * (256 / M)`` (units of 1/256 turn); if
  ``tw = 0`` then ``x[B + r + p Q] = sat_16(c_p)``, otherwise with
  ``C = cosT(4 tw)`` and ``S = sinT(4 tw)``:
  ``re = (cI C - cQ S) >>> 13``, ``im = (cI S + cQ C) >>> 13``,
  ``x[B + r + p Q] = sat_16(re) + j sat_16(im)``.

Block-floating scaling. ``sh_1 = 2``. For stages 2 to 4, with ``A`` the
largest ``|re|`` or ``|im|`` written by the previous stage:
``sh_s = 2`` if ``A >= 8192``, ``1`` if ``4096 <= A < 8192``, ``0`` otherwise.
The block exponent is ``e = sh_1 + sh_2 + sh_3 + sh_4``.

After stage 4, bin ``m`` lies at position ``p = digitrev4(m)`` (the four
base-4 digits of ``m`` in reverse order). Stage 4 has no twiddle and its
``c_p`` always fit 16 bits. It writes, at each position, the normalised
magnitude of ``c_p`` instead of the complex value:
``mag = max(|re|, |im|) + (min(|re|, |im|) >> 1)``, ``magn = mag >> (8 - e)``
(17 bits, stored zero-extended in the 32-bit half-word of its position).

Peak picking. A bin is eligible if ``magn >= threshold``, in acquisition and
in tracking alike. Tracking holds only picks at bins 0 to 241. The timing
loop keeps the earliest arrival at bin 18 or below, and a supported arrival
lies at most 224 samples after it, so it is picked at bin 242 only while the
earliest arrival is picked at bin 18, one block before ``dmin`` follows it
there. A tracking pick at bins 242 to 255 is therefore never held; one that
lies more than 225 bins after ``dmin`` marks an arrival before the origin
(see `Acquisition and tracking`_). An arrival at bin 240 or 241 is held. It
is either a late arrival while the earliest one is at bin 16 or 17, or an
arrival 31 or 32 samples before the one at the origin, and only the
decisions tell the two apart (see the symbol alignment check). Drift of more
than one sample a block could put a late arrival at bin 243 while ``dmin`` is
still 17, which would read as an arrival before the origin.

#. Candidates: the 8 eligible bins that come first in the order (``magn``
   descending, ``m`` ascending).
#. Neighbours: for each candidate ``m`` the search reads ``magn[m - 1]`` and
   ``magn[m + 1]`` (indices mod 256). The candidate is a peak if
   ``magn[m] > magn[m - 1]`` and ``magn[m] >= magn[m + 1]``.
#. Split peaks: walking the peaks in list order, a peak at ``m`` is merged
   with the first later peak, not yet merged, at ``m + 2`` or ``m - 2``
   (mod 256) whose ``magn`` is at least half that of ``m``
   (``2 magn >= magn`` of ``m``). The two are
   replaced by one peak at the bin between them, with the magnitude of ``m``,
   in the list place of ``m``. A data change of 135 degrees (the largest in
   differential QPSK) inside the block lowers the true bin below its two
   neighbours, which are then equal, and leaves this pattern; a change of
   180 degrees would null it. The half rule keeps a noise peak two bins from a
   strong arrival from moving it.
#. Picks: walking the list in order, a peak is taken if its circular distance
   to every peak already taken is at least 3, until ``N_LANES`` are taken. The
   walk ends at the first peak whose ``magn`` is below a quarter of the first
   pick's (``magn < magn_first >> 2``). The data change inside a block gives
   every arrival sidelobes of up to 12 % of its peak at ``d = 16`` and up to a
   third of its split peaks near ``d = 128``; without the relative limit they
   would be picked, confirmed and held, and the timing loop would follow them.

The search reports the picks strongest first, each with bin and ``magn``, and
the number of cycles from its start to its done.

Path lane. A lane integrates block ``n - 1`` of channel ``c`` for one held
arrival. Let ``d`` be the held delay (in the frame of block ``n``) and ``s``
the correction applied at the start of block ``n`` (+1 for a dropped sample,
-1 for a repeated one, 0 for none). The window start in block ``n - 1`` is
``d' = d + s``. Part A is ``k = d' .. 255`` of block ``n - 1``, part B is
``k = 0 .. d - 1`` of block ``n``, so the window holds ``256 - s`` samples.
The mixer phase, in units of ``2^-24`` turn, is

* part A: ``phi(k) = (d' * k * 2^16 - psi24(d')) mod 2^24``
* part B: ``phi(k) = (d * k * 2^16 - psi24(d)) mod 2^24``

with ``psi24(x) = (x^2 * 2^15 + x * 2^23) mod 2^24``, the path phase
``psi(x)`` of `Signal and symbols`_ in units of ``2^-24`` turn. Each part
removes the path phase of its own block, so the output is the symbol times the
path gain whatever the delay. Outputs of consecutive blocks therefore stay
comparable when a timing correction moves the delay by one sample; without
this, every path would turn by ``psi(d) - psi(d - 1)``, about 180 degrees, in
the symbol after a correction. For an arrival at a fractional delay
``d + x`` the output phase is ``pi x (x + 1) / 256``, so a lane at either
neighbouring bin gives the same phase to within 1 degree.

With ``i = phi(k) >> 14``, each sample ``y`` gives
``u = ((yI cosT(i) - yQ sinT(i)) >>> 13) + j ((yI sinT(i) + yQ cosT(i)) >>> 13)``.
The lane keeps a 40-bit sum ``Y`` of ``u`` over the window. Its output is
``y16 = sat_16(Y >>> 8)``, each part separately. A lane without a held delay
outputs zero and is not valid.

Combining and decisions. For every channel ``c`` and lane ``l`` whose held
delay is valid and whose reference is valid, with ``r = ref[c][l]`` the lane's
``y16`` of the previous symbol:

* ``zI += yI rI + yQ rQ``
* ``zQ += yQ rI - yI rQ``

(38-bit sums). ``soft_I = sat_8(zI >>> soft_shift)``,
``soft_Q = sat_8(zQ >>> soft_shift)``. Then ``ref[c][l] = y16``, valid if the
lane was valid. A held delay replaced by a search invalidates its reference
(see `Acquisition and tracking`_); the shift of a timing correction does not.
A symbol with no contribution produces no packet.

Doppler loop. The loop measures the rotation from one symbol to the next that
is left in the combined decision. With ``gI = 1`` if ``zI >= 0`` and
``gI = -1`` otherwise, and ``gQ`` likewise from ``zQ``:

* ``err = (gI zQ - gQ zI) >>> 8``
* ``dop_inc = sat_24(dop_inc + (err >>> dop_shift))``

A positive residual frequency turns each symbol further than the one before,
so ``err`` is positive and ``dop_inc`` rises, which turns the dechirp
reference faster. The loop runs after each decision that produces a packet,
and ``dop_inc`` is sent to the dechirp with it. The error is unambiguous for a
rotation below 45 degrees per symbol, a residual offset of 1/8 bin. The
rotation between the two halves of a window cannot serve as the error: a path
whose delay lies between two bins rotates within the window as a frequency
offset does, but not from one symbol to the next, and a loop that nulled it
would leave a rotation of 2 pi times the fractional delay in every symbol.

Timing loop. The loop runs after the lanes of every block of tracking,
with ``dmin`` the smallest valid held delay over all channels. The held
delays of a block whose predecessor requested a correction do not show that
correction yet, so the loop takes ``e = dmin - 1`` after a requested drop,
``e = dmin + 1`` after a requested repeat, and ``e = dmin`` otherwise.
``16 < e <= 18`` requests a drop and ``e < 16`` a repeat, at the start of the
block after the one being written. Drops act only near the origin: a ``dmin``
further above it comes from a set of held delays that lacks the earliest
arrival, for example while it sits between two bins at start-up, and not from
drift. Every ``e`` below the origin is corrected, because samples lost at the
input (an ADC interface reset, or a frame cut by an early strobe) move every
arrival earlier. The loop corrects one sample a block, so after ``n`` lost
samples, up to 16, the held delays are back at bin 16 after ``n`` blocks.
More lost samples move the earliest arrival past bin 0, to bins 240 to 255 or
beyond. At bins 240 and 241 it is held again, and either the symbol alignment
check finds it one symbol ahead of a later arrival held near the origin and
slips it there, or, where no later arrival is held, ``e > 18`` returns the
detector to acquisition. Further back it is not held, and the detector returns
to acquisition (see `Acquisition and tracking`_).
The correction shifts every delay by ``-s``; the detector applies that shift to a channel's held delays and previous picks just before it uses the
first search of the corrected block. A held delay or previous pick that the
shift moves out of 0 to 255 is dropped. A held delay that it moves beyond bin
241 (241 becomes 242 after a repeat) stays held, with its reference, until a
confirmed pick replaces it.

Acquisition and tracking
------------------------

After a reset of the core datapath the detector is in acquisition. The search
then picks over all 256 bins. After the eight searches of a block, the
detector takes the earliest of the channels' first picks. For each first pick
at bin ``b`` its gap is the smallest ``(b - b') mod 256`` over the first picks
at other bins ``b'`` (256 if there is none), and the pick with the widest gap
(the lower channel on a tie) decides a slip of ``(b - 16) mod 256`` samples:
the input writer drops that many frames at the start of the block after the
one being written. Search results are then ignored until that block has been
searched; it is the first searched block of tracking. If no channel has a
pick, acquisition repeats on the next block.

The gap before the earliest arrival is at least 32, because the arrivals lie
within the supported spread of 224 samples. It is the widest gap when the first
picks span less than 128 samples. For example, a direct path at bin 236 and an
echo 36 samples later at bin 16, each the strongest on some channels, have
gaps of 220 and 36, so the direct path is slipped to bin 16 and the echo lies
at bin 52. The first picks of one block cannot tell two arrivals ``s`` samples
apart from the same bins with the order reversed, ``256 - s`` apart, and both
lie within the supported spread for ``s`` from 32 to 224. When the first picks
span 128 samples or more, the widest gap can therefore end at a later arrival,
and the earliest one is then held ``256 - s`` bins after it, where its window
holds its next symbol. The symbol alignment check below finds that arrival
from the decisions and slips it to the origin, so that the earliest arrival
lies at bin 16 and every later one in bins 17 to 240, in the window of its own
symbol.

In tracking, each search updates the held delays of its channel:

#. The picks ``P`` of this search and ``P_prev`` of the channel's previous
   search are compared; a pick at bins 0 to 241 found in both (the same bin)
   is confirmed. The first searched block of tracking has no ``P_prev``.
#. A held delay that appears in ``P`` is kept.
#. Each confirmed pick that is not held, in pick order, takes a lane slot
   that is neither kept nor replaced in this step (a slot without a valid
   delay is never kept). If such a slot holds a delay one bin from the pick,
   the pick replaces it (the lowest such slot if two do) and the reference
   stays valid: it is the same arrival, moved by drift, and the lane output
   does not depend on the bin within one bin (see the path lane in
   `Datapath arithmetic`_). Otherwise, if such a slot holds a delay two bins
   from the pick, the pick replaces it (the lowest such slot if two do), its
   reference becomes invalid and its counts ``A`` and ``C`` of the symbol
   alignment check are kept: under drift of up to one sample a block and a
   correction's shift, a held arrival can stand two bins from its own
   confirmed pick, and the search never takes two arrivals two bins apart
   for two (the picks of a search lie at least three bins apart).
   Otherwise the pick takes the lowest such slot, its reference
   becomes invalid and the slot's count ``C`` returns to 0: a new arrival
   has not been compared yet. A pick that finds no such slot is dropped.
#. Other held delays stay as they were.

Symbol alignment check. After the timing loop of each block of tracking, the
detector compares the decisions of the held arrivals. An arrival's decision
in a block is the quadrant of its own ``y conj(r)``, the pair of signs of
``yI rI + yQ rQ`` and ``yQ rI - yI rQ`` (a sign is negative below zero), known
when its lane output and reference are both valid. An arrival is compared in
a block when its decision is known in this block and the one before. The
reference is the compared arrival with the smallest held delay (the lower
channel, then lane, on a tie); with ``q`` its decision of this block, each
lane slot's counts ``A`` (0 to 4) and ``C`` (0 to 6) are updated:

* ``A = 0`` and ``C = 0`` if the slot holds no delay;
* both are kept if the slot's decision of this block or the one before is
  not known, or if no arrival is compared in this block, since under drift a
  held arrival can move two bins and lose its reference for a block;
* otherwise ``C = min(C + 1, 6)``, and
* ``A = min(A + 1, 4)`` if its decision of the block before equals ``q`` and
  its decision of this block does not,
* ``A = 0`` if its decision of the block before differs from ``q``,
* ``A`` is kept otherwise.

An arrival that holds the same symbol as the reference decides ``q`` in every block, so its count stays
at 0 except after a wrong decision. An arrival whose window holds the next
symbol decided ``q`` one block early, and its count rises in every block in
which the data changes (three blocks in four with random data). When a count
reaches 4, the held slot with that count and the smallest delay ``d`` (the
lower channel, then lane, on a tie) is the earliest arrival: the detector
requests a slip of ``d - 16`` samples in place of the timing loop's request,
clears lock, held delays, references, previous picks, decisions and counts,
and starts tracking again with the block after the one being written, as
after acquisition.

Lock is asserted while the timing loop has found ``|dmin - 16| <= 1``, and
no pick before the origin, in each of its last four blocks. To
rise, lock also needs every count ``A`` at 0 and ``C = 6`` in every slot with
a held delay: each held arrival compared in six blocks. Six blocks leave an
arrival one symbol ahead undetected with a probability of 4^-6, the chance
that random data does not change in any of them. Lock that is already high
waits for neither in a slot held at bins 0 to 239, because with the earliest
arrival at the origin every new arrival there lies in its own symbol's
window, and a single wrong decision of a held arrival would otherwise drop
it; an arrival counted ahead four times clears it with the slip. A slot held
from bin 240 on needs ``A = 0`` and ``C = 6`` for lock at all times, because
its window may hold the next symbol of an arrival 31 or more samples before
the one at the origin (for example after 32 lost samples, with the earliest
arrival at bin 240 and an echo 32 samples later at bin 16). Lock then falls
in the block in which such an arrival is first held, before its lane
contributes to a decision.

The detector returns to acquisition with the next block, and clears lock,
held delays, references, previous picks, decisions and counts, when four
consecutive searched blocks of tracking give no pick on any channel (loss of
signal), or when in six consecutive blocks of the timing loop no delay is
held, ``e > 18``, or some channel's search picked a bin before the origin,
from 242 on and more than 225 bins after ``dmin`` (loss of timing). Loss of
signal takes precedence over a slip and over loss of timing. Six blocks give
an earliest arrival that sits between two bins at start-up time to be
confirmed. After samples lost faster than the loop follows, the earliest
arrival lies before the origin, at bins 240 to 255, or further back and then
far above the origin. At bins 240 and 241 it is held, and the symbol
alignment check or loss of timing brings it to the origin; elsewhere
acquisition takes it again.

Clocks
------

==============  ==========  ====================  =======================================
clock           period      source                registers
==============  ==========  ====================  =======================================
clk_core        8.51 ns     pad                   datapath, banks, registers, scan
adc_clk         31.25 ns    pad, from the ADC     capture and FIFO write side
spi_sclk        50 ns       pad                   SPI shift logic
out_clk_int     34.04 ns    clk_core / 4          output registers
out_clk         34.04 ns    clk_core / 4, pad     board (forwarded)
==============  ==========  ====================  =======================================

The divider is two registers on clk_core that step through four states
(``fwd <= not int``, ``int <= fwd``). The forwarded clock ``out_clk`` comes
from ``fwd`` and ``out_clk_int`` from ``int``, so ``out_clk_int`` rises one
core cycle after ``out_clk``. The output registers therefore
launch data 8.51 ns after the board's capture edge, and the data window at the
pins does not depend on the pin loads. In scan shift (test_mode = 1) every
domain runs on clk_core through a clock multiplexer, at 40 ns.

Crossings:

* adc_clk to clk_core: asynchronous FIFO of 16 x 13 bits with Gray pointers.
* spi_sclk to clk_core: a request toggle, synchronised in clk_core, qualifies
  the held command, address and write data.
* clk_core to spi_sclk: an acknowledge toggle, synchronised in spi_sclk,
  qualifies the held read data.
* clk_core to out_clk_int: synchronous (out_clk_int is generated from
  clk_core), timed as one clock.
* rst_n: reset synchronisers in clk_core, adc_clk and out_clk_int.

Resets
------

``rst_n`` is asserted asynchronously in every domain and released through a
two-stage synchroniser in clk_core, adc_clk and out_clk_int. The SPI domain is
reset by ``rst_n`` directly, because spi_sclk does not run while ``rst_n`` is
released (``spi_cs_n`` must be high and ``spi_sclk`` low then).

Minimum length: ``rst_n`` low for at least 140 ns. Assertion needs no clock,
because every register that a reset reaches is cleared asynchronously. The
140 ns give each clock that keeps running during the reset at least four edges
in it (the slowest is adc_clk at 31.25 ns). The divider is reset with the
clk_core domain, so out_clk_int stops while ``rst_n`` is low and restarts
after the release.

Leaving reset. Each synchroniser releases its domain on the second rising edge
of its own clock after its reset source rises, and the domain's registers take
their first new values on the third. The rising edges of clk_core
after ``rst_n`` rises are numbered E1, E2 and so on, and those of adc_clk A1, A2 and so on.

==================  ======================  ========================  ==========================================
domain              synchroniser            leaves reset              first transfer at its port
==================  ======================  ========================  ==========================================
clk_core            two stages on clk_core  E2                        the SPI port performs a frame whose
                                                                      ``spi_cs_n`` falls after E6, because the
                                                                      ``spi_cs_n`` sample of E6 arms it; a frame
                                                                      whose ``spi_cs_n`` falls before E6 is
                                                                      ignored
spi_sclk            none, ``rst_n``         when ``rst_n`` rises      as for clk_core: the SCLK side counts from
                    directly                                          ``spi_cs_n`` falling, and the core side
                                                                      decides whether the frame is performed
adc_clk             two stages on adc_clk   A2                        the word launched on A2, captured on the
                                                                      falling edge after it and written into the
                                                                      FIFO on A3; a frame whose strobe word is
                                                                      launched on A1 is lost whole
out_clk_int,        the divider on the      out_clk first rises on    the first byte is launched on the third
out_clk             clk_core reset, then    E3 and out_clk_int on     rising edge of out_clk_int (E12) and
                    two stages on           E4; the output registers  captured by the board on the fourth rising
                    out_clk_int             leave reset on the        edge of out_clk (E15); ``out_valid`` is low
                                            second rising edge of     at every earlier one
                                            out_clk_int (E8)
==================  ======================  ========================  ==========================================

The soft resets end on the clk_core edge that closes their 16 cycles, and the
same counts apply from there. After the core datapath reset the clk_core
logic leaves reset on the second clk_core edge, and the output registers on
the second rising edge of out_clk_int, so that a decision can leave on the
third. After the ADC interface reset the FIFO's read side leaves reset on the
second clk_core edge and the capture and write side on A2, and the first word
taken is again the one launched on A2. Because ``rst_n`` and the adc_clk
domain are asynchronous to each other, a release that falls within the
settling time of a synchroniser's first stage can move its domain's edges one
later; the board timing of the interface specification leaves room for that.

Soft resets, written in the CONTROL register:

* core datapath reset: dechirp, bank array, search, lanes, detector and output
  FIFO. Configuration and status are kept. It is held for 16 core cycles
  (136 ns) by the register file itself.
* ADC interface reset: the capture logic and both sides of the FIFO. It is
  held for 16 core cycles, which gives adc_clk at least four edges.

While a unit is in reset its port accepts nothing: ADC frames are dropped and
counted (FRAMES_DROPPED), SPI frames are ignored during ``rst_n``, and
``out_valid`` is low. In test mode the soft resets are masked and every reset
comes from ``rst_n`` alone.

``spi_cs_n`` high clears only the SPI bit counter and shift register. The
request toggle, the held command, address and data, and the acknowledge
synchroniser are reset by ``rst_n`` alone, and change only on the SCLK edge
that issues a request.

Test
----

Full scan with mux-D scan flip-flops, 8 chains balanced within 1 %, stitched by
placement, ``scan_in[7:0]`` on the south pads and ``scan_out[7:0]`` on the
north. With ``test_mode = 1``: every domain is clocked by clk_core, the soft
resets are masked, and the clock gates pass the clock while ``scan_en = 1``.
Lockup latches sit where a chain crosses between clock trees. The SRAMs are not
in the chains; the B2 and D4 registers are. Clock gates stop the search, each
lane, the detector and the dechirp while they are idle.

Size
----

The chip was first estimated at about 31,000 standard cells (the unit
estimates add up to 28,600 at ``N_LANES = 1`` and 32,900 at 2), and
``N_LANES`` was to be set by the first synthesis to come nearest 31,000. It is
set to its minimum, 1, and the design is neither cut nor padded to reach the
estimate. The planned size is therefore the measured one: the flow's
hierarchical synthesis in rebuild-2 (RTL ``f736f7b``, stamp
``synth-8e156b56``, the same netlist as route-2) maps 56,528 standard cells
besides the eight banks and the 76 pads, and the sign-off command counts
56,579 cells in that netlist (signoff-8). The unit notes, section Size, give
the count of each unit beside its first estimate and say where the difference
comes from.

Floorplan
---------

The core is a square of side ``S = sqrt((standard-cell area + 8 x 150,102
um^2) / 0.53)``, first estimate 1.9 mm. The south-west corner of the core, a
square of side ``S / 3``, is kept out: no rows, cells, macros or routing below
TopMetal2. The eight banks stand in two columns of four at the north, flush
with the west and east core edges; rows 1 and 3 face down, rows 2 and 4 face
up, so that pins of rows 1 and 2 face corridor C1 and those of rows 3 and 4
corridor C2. The spine between the columns holds the crossbar. The logic band
lies between the keep-out's top and the bank block, and the south-east block
east of the keep-out holds the lanes, the detector and the output and SPI
logic.

The pad ring has 19 pads a side: ADC on the west, output bus and SPI on the
east, clock, reset, test and scan outputs on the north, scan inputs and three
front-end placeholders on the south. Sizes and margins are derived in the
floorplan section of the implementation notes.

RTL freeze
----------

The RTL is frozen at commit ``f736f7b``, the change that gave the crossbar's
write paths to the writers alone and its return paths to the readers alone.
Every later change under ``rtl/`` names, in its commit message, the report,
the review finding or the failing test that calls for it.
