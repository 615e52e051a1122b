release-2: the release run of release 1.1
=========================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` with an empty build folder. This is the run from
which release 1.1 is taken. It is the same RTL as release 1.0 (frozen at
``f736f7b``), built by the recovered flow: the clock tree built for its loads
(run record tree-1), the long nets repaired at global route with the
calibrated layer capacitance and split in a session of their own, with one
confined ECO round (closure-3), and the core sized from a full run's final
cell area (outline-1).

The clone stood in ``/work/release2``, beside the folder that holds the
locked copy of the limits, so that the sign-off's lock check found it and
compared the limits and the bench (in release-1 the clone stood elsewhere and
the check was not applicable). Its build folder was a link to an empty
folder, ``/var/cache/duckweed/release2/build``. Nothing else ran on the
machine but what this record names. The machine's load was logged once a
minute (one-minute load average, 15 cores).

Where it ran, and where it stopped
----------------------------------

The run was started at 12:00:46 UTC on 2026-12-25 at commit ``e9875fe``.
Synthesis, floorplan, placement, the clock tree and the global route with
its repair and split session ran to their stamps; the detailed route then
stopped after 5 seconds, at 12:44:54 UTC::

   Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` and
   load .../congestion.rpt in DRC viewer to view congestion

The stage's repair had left four gcells of overflow 1 in its incremental
reroutes (the stage's ``congestion.rpt``), which the split session's fresh
global route of the whole chip cleared (0 overflow). The split session then
split 141 long nets, and its incremental reroute after the split ended
with::

   [WARNING GRT-0115] Global routing finished with congestion.

and it had been told to allow congestion. The database it wrote holds
6,475 route guides of 343 nets marked congested, and the detailed route
refuses a database whose guides are marked congested unless it is itself
told to allow congestion. trial-5 had not met this, since its split
session ran on trial-2's global routes, in release-1's outline; the core of
this run is about 19 um smaller each way (run record outline-1).

The cause was read from the split database. A fresh global route of the
same post-split netlist, with the stage's settings, ended with one overflow::

   Metal5   1224739   83582   6.82%   1 / 0 / 1
   violation type: Horizontal congestion
   srcs: net:.../g_bank[2].u_bank/u_sram/net23774
         net:.../g_bank[2].u_bank/macro_dout[15] net:clknet_6_29_0_clk_core_p2c_regs
   comment: capacity:2 usage:3 overflow:1
   bbox = (540.0, 1742.4) - (547.2, 1749.6)

That gcell lies on the lower (pin) edge of bank 2, at y = 1,742.6 um, where
a Metal5 VSS strap of the grid crosses the bank and leaves two tracks; the
global router keeps 15 % of Metal5 for the detailed router
(``flow/global_route.tcl``) and rounds the rest down. Two routes of the same
netlist, in sessions of their own, cleared it: Metal5 at 0.10 with the
stage's 30 congestion iterations (0 overflow after 15 extra iterations,
2 min 24 s), and Metal5 at 0.15 with 100 iterations (0 overflow after 31,
4 min 58 s). Commit ``c91d8bd`` took the first into the split session
(``flow/global_route_split.tcl``): its routes, which go to the detailed
router, keep a tenth of Metal5; if the incremental reroute after the split
leaves any congested guide, the whole chip is routed again; and the session
fails if a congested guide is left after the antenna repair, so that the
stage, not the detailed route, reports it. The repair session at global
route keeps 0.15. The session's count of congested guides, run alone on the
first attempt's split database, gives 6,475, and on the second attempt's
0; inside a session it cannot see them (trial-7, below), and it was taken
out again.

The clone was fast-forwarded to ``c91d8bd``, which differs from
``e9875fe`` only in ``flow/global_route_split.tcl`` and
``scripts/cell_area.py`` (a measurement script that no stage reads).
``make -n signoff`` listed the global route and every stage after it, and
nothing before. The run was resumed at 13:02:15 UTC by the same two
commands. The stamps of synthesis to the clock tree were kept; the global
route ran again from the clock tree's database. No file of the build folder
was written by hand.

Stage times and databases
-------------------------

Times are those between the stamps of ``make`` (and, for the ORFS steps,
the ``Elapsed time`` of their logs). The load is the machine's one-minute
load average over the stage, mean and highest, on 15 cores. The SHA-1 is
the first 20 characters that ORFS logs for its database, or ``sha1sum`` of
the build folder's own copy.

=========================  ===========  ==========  ==========================
stage                      time         load        SHA-1 (first 20)
=========================  ===========  ==========  ==========================
synthesis                  1 min 53 s   0.4, 0.7    (netlist not hashed)
floorplan                  23 s         1.3         ``7ae87bd79fc6b0cb50e5``
global placement           6 min 47 s   3.2, 4.6    ``0695b960be38ce97d65a``
resize and detailed        1 min 25 s   1.4         ``83e7c40c3fcff7e7f5e0``
placement
clock tree and repair      4 min 16 s   2.4, 3.1    ``756f9a82cd396d5506df``
                                                    (before the shift and
                                                    out_clk_int hold sessions)
global route and repair,   21 min 15 s  3.1, 9.6    ``ed209c80c056860591df``
split session (second                               (before the split),
attempt)                                            ``d026a5e4611ab15b4021``
                                                    (after)
detailed route             40 min 22 s  8.2, 11.9   ``8dc0f8b994d6926990e6``
                                                    (with filler cells)
ECO round (confined)       25 min 54 s  7.2, 11.4   ``2b566fc5b097d2302e9d``
final stage                24 min 16 s  1.3, 5.7    ``db636cde3bb809bb023c``
=========================  ===========  ==========  ==========================

The first attempt's global route took 29 min 24 s (load 3.5, at most 11.6);
its ORFS database before the split had the SHA-1 ``fc9b3c5cf8eb44dd9d9c``
against the second attempt's ``ed209c80c056860591df``, from the same inputs
in the same folder on the same machine. This is what run record grt-repeat
found for release 1.0's commit: three runs of the global route from one
clock-tree database gave three SHA-1s, and the databases differ only in
the pin-access data (the numbering of the access points of some antenna
diodes' pins, and one extra access point), which the detailed route's
result did not depend on there; nothing in them depends on the folder or
the machine. The two databases of this run were not compared further.
During the second attempt's first five minutes a one-core test route of the
cause above was still running. The final stage is the report, the bond-pad
nets, the GDS with seal ring and both fills, and the hand-off netlist for
the sign-off.

Clock tree, global route and ECO
--------------------------------

The tree stage's lines (``cts.log``, ``shift_hold.log``,
``out_clk_hold.log``)::

   post_cts: before repair, setup 0.138 ns, hold -2.719 ns
   [INFO RSZ-0032] Inserted 1492 hold buffers.
   shift_hold: after repair, setup 3.911 ns, hold 0.099 ns   (398 delay cells)
   out_clk_hold: fast corner, clk_core into out_clk_int, hold -0.279 ns before repair
   [INFO RSZ-0032] Inserted 60 hold buffers.
   out_clk_hold: fast corner, clk_core into out_clk_int, hold 0.203 ns after repair

The bank clock pins were joined to their D4 registers' branches as in
tree-1 (``post_cts: ... clocked by bank_clock_buffer_N``). The global route
and its split session (``global_route.log``, ``5_1_split.log``)::

   global_route_repair: before repair, setup -0.371 ns, hold -2.033 ns
   [INFO RSZ-0038] Inserted 1171 buffers in 836 nets.
   global_route_repair: after repair, setup 0.303 ns, hold -1.967 ns
   Total          3719434        524081           14.09%             0 /  0 /  0
   global_route_split: 118 long nets split by a buffer
   [INFO GRT-0015] Inserted 317 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The hold figures of the repair session are those of a session with both
corners loaded, whose false misses from clk_core into out_clk_int it leaves
out (tree-1). The incremental reroute after the split reported no
congestion (no GRT-0115 in the session's log), and the detailed route
accepted its guides. The detailed route ended
with 0 violations after its 9th stubborn-tiles iteration (2,413 s in the
ORFS log).

The ECO's measure on the detailed route's extraction, and its one confined
round (``eco1_measure.log``, ``eco1.log``)::

   eco: 0 register clock pins above 120 ps at the typical corner
   eco: 1 pad outputs above 1.0 ns at the typical corner
   eco: 51 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: before repair, setup 0.897 ns, hold -1.869 ns
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: 67918 cells held in place
   eco: 161 nets to route again
   eco: after repair and routing, setup 0.897 ns, hold -1.869 ns

The round listed 51 drivers, one more than the aim of 50 that trial-5 met
with 45 (run record closure-3). Of the 51, 21 are the repair's own long-wire
buffers (``wire*``), 18 are buffers of the split session, 5 are placement
buffers, 4 synthesis gates and 3 registers. The core is smaller than
trial-5's and the split session's Metal5 reserve differs, so the two routes
are not the same; the one round repaired all 51 and the sign-off below
judged the result. No register clock pin was above the ECO's trigger, against
7 in release-1, so the ECO added no clock buffer. The one pad output is
``u_pad_test_mode/p2c``, which release-1's ECO also buffered.

Sign-off
--------

``signoff run signoff/duckweed_chip.toml -j 12 --record`` (signoff 1.6d),
from 14:54:02 to 15:39:36 UTC (45 min 34 s), both modes, all three
corners. The lock check found the locked copy beside the clone and passed
(3 of 3 items: the limits and the bench). The tool's lines, shortened::

   PASS  lock, design, size, structure, equiv (6 of 6), bench (17 of 17),
         coverage, antenna, parasitics, corners (12 of 12), placement,
         grid (11 of 11), clocks (19 of 19), exceptions, sdc (22 of 22),
         macros, constrained (19 of 19), gatesim (24 of 24), power (5 of 5),
         rtl, mutants, ir, drc (3 of 3), lvs (26 of 26), goals (3 of 3)
   FAIL  crossings   4 of 6 items passed
         fail synchroniser/u_core/u_adc_if/u_fifo/wr_gray: u_core.u_spi_target.ack_toggle
              to u_core.u_spi_target.u_ack_sync.stage1: stage 1 of 2 ... must feed one
              flip-flop of its own clock and nothing else, and feeds scan_lockup_1_1, ...
         fail reset/rst_n: rst_n to u_core.u_clk_rst.u_out_reset.stage1: stage 1 of 2 ...
              feeds scan_out[7], u_core.u_clk_rst.u_out_reset.stage2
   FAIL  electrical  9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 187 pins over; worst ANTENNA_330/A 2.942 ns (at most 2.507)
         (the same at the typical corner and in shift mode; the six capacitance
         items are the MISO pad's pending row)
   FAIL  slack       35 of 36 items passed
         fail hold/shift/fast_1p32V_m40C: -0.060198 ns (at least 0),
              u_core/u_adc_if/u_fifo/memory[4][10]$_DFFE_PP_/Q to u_core/u_adc_if/held_i[10]$_DFFE_PP_/D;
              11 of 14403 endpoints miss, by 0.356 ns in all
   OPEN  routing     5 of 6 items passed (top_layer: the pending tool: row)
   SIGNOFF FAIL duckweed_chip (not signed off): 25 passed; failed: crossings,
         slack, electrical; open: routing

Release 1.1 is therefore not taken from this run. Every target of the
recovery that the sign-off measures was met or missed as below, and the three
failures have causes of their own, each found and fixed in the flow (next
section). The run wrote ``runs/signoff.csv`` in the clone; the committed file
keeps release-1's figures, which remain the released state, and this run's
values are in the table below.

Causes of the three failures
----------------------------

*Crossings.* The scan chains are stitched by placement
(``flow/scan_stitch.tcl``), and a chain that passes from one clock tree to
another of the same edge gets a lockup latch fed by the last cell of the
first tree. In this placement that cell was the SPI acknowledge
synchroniser's first stage, so its output fed the latch as well as its
second stage. The last cell of chain 7 was the output domain's reset
synchroniser's first stage, which then fed the ``scan_out[7]`` pad. The
stitch kept first stages off chain ends only when it could see them by
their data input (sampling another tree or a port); a reset synchroniser's
first stage samples a constant and was not seen. A short query of the final
database, not kept in the repository, listed these two first stages as the
only ones of 19 with a load other than their second stage's D pin (through
buffers, scan inputs aside); on release-1's final database it lists none.
In release-1 the placement put other cells at these places.

*Slew at antenna diodes.* The split session's antenna repair put 256 of its
317 diodes on ``test_mode``'s net, which runs about 4 mm from its north pad
to the clock muxes and reset synchronisers. The input pad's output pin has
no antenna diffusion area in the kit's LEF, so the whole net counts as
unprotected metal, and only diodes at its gates satisfy the rule. The ECO
then gave the pad its usual buffer (as in release-1), but that buffer's
net carries the 256 diodes and reaches 2.94 ns at the far ones, against the
diodes' own limit of 2.507 ns; the 11 other pins over the limit are gates on
the same net. trial-5's detailed route, whose antenna repair ran in the
router, had 208 diodes on the same net; release-1's had none on it.

*Hold in shift mode.* In shift mode every domain takes clk_core, and the
ADC FIFO's words are launched on the ADC tree (0.874 ns at the fast corner)
and captured on clk_core's register tree (1.458 ns), where the last branch
buffer drives 178 fF of wire to its leaves and the leaf stage takes
0.311 ns. The shift-mode hold repair ran once, after the tree, on placement
estimates that take such branch wires as short (run record tree-1 saw
branches reach leaves about 1,000 um away), and held these paths to
+0.1 ns. No later step times the shift mode.

Fixes, and what was tried
-------------------------

Commits ``e9803af`` and ``a01d7e2``, after this run:

* ``flow/scan_stitch.tcl`` counts a synchroniser wrapper's ``stage1``
  register as a first stage too, and moves every first stage that would
  stand before a different tree or at a chain end in front of the nearest
  cell of its own tree. On trial-6's global placement the query above lists
  no first stage with another load; chain lengths and the 3 lockup latches
  are unchanged.
* ``flow/global_route_split.tcl`` gives every input pad slower than 1.0 ns
  at the slow corner on the calibrated estimate a buffer in the nearest core
  row, before its antenna repair, so that the long net has a driver with
  diffusion area. The ECO's pad buffer code is now the same procedure
  (``flow/split_long_nets.tcl``).
* ``flow/shift_hold.tcl`` runs twice: after the tree on placement
  estimates, as before, and again after global route on the global routes
  with the calibrated layer capacitance, both with 0.1 ns margin. A margin
  of 0.25 ns at the tree stage alone was tried first (trial-6): it inserted
  6,550 delay cells, against 398 at 0.1 ns, mostly on chain links, and was
  dropped.

* ``flow/global_route.tcl`` keeps 10 % of Metal5 for the whole global-route
  stage (commit ``604ab14``), in place of the split session's own
  setting of ``c91d8bd``: trial-7, with the fixes above from the tree stage
  on, stopped in the global route's own step with ``EST-0005 Run
  global_route before estimating parasitics``, after the repair's last
  incremental reroute had left seven gcells of overflow 1, one of them the
  same two-track gcell at bank 2's pin edge (``GRT-0704 Try reduce the layer
  adjustment from 15.000001% to 0%``).

* trial-7 run again with Metal5 at 0.10 stopped the same way, its last
  reroute after the hold repair having left five gcells of overflow (one of
  2, four of 1) at the south-east corner of bank 0 by the spine, at
  y = 1,461.6 um. Commit ``52cad38`` then counted the congested guides after
  that reroute, to route the whole chip again if there were any; in
  trial-7's third run the reroute again reported congestion (GRT-0115), the
  count read 0, and the stage stopped as before (EST-0005). The router marks
  guides congested in the database only when it writes them, so the count
  taken in the session cannot see it; the same holds for the split
  session's count of ``c91d8bd``, which read 6,475 only on the written
  database. Both counts were taken out again. The global route's overflow
  after the repair's incremental reroutes is therefore still open: on
  trial-7's placement the stage does not finish, and it must be fixed
  before this run is resumed.

These fixes change the placement, so a resumption of this run rebuilds from
global placement.

Figures beside release-1's
--------------------------

Release-1's figures are those of its run record; this run's are from its
sign-off report and from ``scripts/cell_area.py`` on each final database.
They describe a layout that did not sign off, and the fixes above change
it again, so they are the measure of the recovery so far and not release
1.1's.

=======================================  ========================  ========================
figure                                   release-1                 release-2
=======================================  ========================  ========================
power at the slow corner, workload       71.71 mW                  59.27 mW
of it: clock network                     25.70                     12.13
sequential                               17.91                     17.63
combinational                            3.88                      4.03
macros                                   0.46                      0.46
pads                                     23.76                     25.01
internal, switching, leakage             36.58, 35.05, 0.087       24.94, 34.24, 0.080
tree buffers by master                   1,635 buf_16, 7 buf_8,    55 buf_16, 532 buf_8,
                                         29 inv_1                  1,102 buf_4, 29 inv_1
tree buffers, area                       74,487 um2                31,197 um2
dummy loads                              659 (10,355 um2)          none
ECO clock-pin buffers                    7                         none
hold delay cells (dlygate4sd3_1)         2,273 (37,117 um2)        2,036 (33,247 um2)
repair buffers and delay cells           105,740 um2 (dummy        107,501 um2
                                         loads included)
antenna diodes                           377 (2,052 um2)           465 (2,531 um2)
standard cells, area                     68,011, 1,042,164 um2     68,008, 1,001,563 um2
cells without tree, repair, diodes       859,886 um2               860,334 um2
utilization, final                       53.05 %                   53.05 %
core                                     2,056.32 x 2,056.32 um    2,037.60 x 2,037.42 um
die                                      2,819 um, 7,946,761 um2   2,800 um, 7,840,000 um2
setup, slow corner, func                 +0.394 ns                 +0.665 ns
hold, fast corner, func / shift          +0.053 / +0.053 ns        +0.058 / -0.060 ns
worst clock-pin slew                     112.5 ps                  72.5 ps
clk_core latency, slow corner (mean)     2.883 ns                  3.106 ns
out_clk_int latency, slow corner         3.759 ns                  4.106 ns
signal wire                              3,675,598 um              3,764,686 um
of it TopMetal1                          69,690 um                 28,109 um
IR drop, VSS                             0.644 %                   0.681 %
flow to the final database               5 h 4 min                 2 h 7 min (both attempts'
                                                                   common stages and the
                                                                   second attempt)
ECO share of the flow                    171 of 304 min (56 %)     26 of 127 min (20 %)
sign-off command                         56 min 43 s               45 min 34 s
=======================================  ========================  ========================

The clock network draws 13.58 mW less, within the target of at most
17.1 mW: the tree's buffers are a quarter of release-1's area, no dummy
load was needed, and no register clock pin reached the ECO's trigger. The
total falls by 12.45 mW, which misses the acceptance of at most 58.63 mW
(71.71 less the clock's 13.58, plus 0.5) by 0.64 mW. Every other group
fell but two: the combinational logic (+0.15 mW, the repair's extra
buffers, below) and the pads (+1.25 mW). Of the pads' rise, 1.04 mW is
``scan_out[5]`` and 0.26 mW ``scan_out[0]``: in functional mode each
``scan_out`` pad follows the last register of its chain, the chains are
stitched by placement, and in this placement these two chains end on
registers that toggle with the data, so the 10 pF pads switch with them.
The stitch fixes above change which registers end the chains again.

The repair's buffers and delay cells did not fall below release-1's, which
the long-net job aimed at: release-1's 105,740 um2 held 10,355 um2 of the
tree's dummy loads, so the like figure is 95,385 um2 against 107,501 um2.
The repair at global route, held to the ECO's bars with 40 % in reserve,
inserted 1,171 buffers in 836 nets, and the final database has 854
``sg13g2_buf_8`` repair buffers against release-1's 199; the ECO, which in
release-1 placed most of its 105,740 um2 in three rounds, placed 51 split
buffers and 23 delay cells in one. Hold delay cells fell by 237 and their
area by 3,870 um2. The cell area, 40,601 um2 lower in all, brought the
utilization to 53.05 % in the smaller core, inside 53.0 +/- 0.5 %.

Setup gained 0.27 ns at the slow corner. The clock latency of clk_core grew
by 0.22 ns at the slow corner (leaner buffers, and the bank clock buffers of
tree-1), which the port budgets absorb (clocks check: 19 of 19).

Bank read paths and clock pins
------------------------------

``make bank-timing`` at both corners and ``make flow-clocks STAGE=6_final``
with this run's parasitics (``build/signoff/duckweed_chip/parasitics``), one
corner a session, run after the sign-off command. Worst slack in ns,
release-1's in brackets:

====  ================  ===============  ================  =================
bank  request to macro  A_CLK to D4      D4 to X5          hold at macro,
                                                           fast corner
====  ================  ===============  ================  =================
0     +5.213 (+5.270)   +1.043 (+0.894)  +3.894 (+4.387)   +0.108 (+0.109)
1     +5.722 (+5.733)   +0.873 (+1.004)  +4.226 (+4.364)   +0.148 (+0.138)
2     +5.382 (+4.868)   +1.018 (+0.873)  +4.496 (+4.266)   +0.088 (+0.149)
3     +5.873 (+5.509)   +0.880 (+0.873)  +4.488 (+4.016)   +0.146 (+0.137)
4     +5.508 (+4.493)   +0.914 (+0.628)  +3.501 (+4.429)   +0.062 (+0.096)
5     +5.566 (+5.688)   +0.963 (+0.820)  +4.719 (+4.181)   +0.144 (+0.088)
6     +5.497 (+5.296)   +1.108 (+0.624)  +3.552 (+4.104)   +0.186 (+0.077)
7     +5.717 (+5.426)   +1.083 (+1.022)  +4.545 (+4.013)   +0.058 (+0.059)
====  ================  ===============  ================  =================

No bank's A_CLK to D4 slack falls below release-1's worst (+0.624 ns); the
worst is now +0.873 ns (bank 1). D4 to X5 fell by 0.5 to 0.9 ns on banks 0
(to lane 0), 4 and 6 (to the search), and still keeps 3.5 ns; the placement
moved with the smaller core and the new tree, and these paths were not
studied further.

A_CLK minus the mean of the bank's 64 D4 registers, in ns:

======  ======  ======  ======  ======  ======  ======  ======  ======
corner  0       1       2       3       4       5       6       7
======  ======  ======  ======  ======  ======  ======  ======  ======
slow    -0.050  +0.074  -0.024  +0.051  -0.019  +0.047  -0.218  -0.044
fast    -0.021  +0.048  -0.011  +0.031  -0.000  +0.032  -0.140  -0.021
======  ======  ======  ======  ======  ======  ======  ======  ======

Banks 4 and 6 of release-1 (+0.230 and +0.211 ns) are within 0.2 ns on
the clock side where they were late, but bank 6 now has its A_CLK 0.218 ns
before its D4 registers' mean at the slow corner, 0.018 ns outside the
specification's 0.2 ns. Its D4 registers themselves spread from 3.146 to
3.442 ns over two leaves. An early A_CLK gives its read path more time, so
the slack above holds; the offset is listed as open.

The project's own checks
------------------------

``make signoff`` ran them on the final database after the sign-off command,
from 15:39:36 to 16:03:14 UTC (23 min 38 s), and ended with status 1 at
16:03:14 UTC because the sign-off command had failed; each of its own checks
passed:

==================  ==========  ==============================================
check               time        result
==================  ==========  ==============================================
floorplan check     56 s        FLOORPLAN PASS, utilization 0.5305 in 0.525
                                to 0.535 (1,001,563 um2 of cells and
                                1,200,819 um2 of banks on 4,151,447 um2)
scan flush          about       SCAN FLUSH PASS: 8 chains of 831 cells, each
                    16 min      831 cycles, typical corner with the routed
                                delays
output bus          about 4     OUTPUT BUS PASS
                    min
four-state,         154 s       FOURSTATE PASS in both modes; every control
netlist                         output known from reset cycle 1; scan_out[0]
                                to [7] known from cycles 827, 588, 823, 782,
                                245, 828, 488 and 828
==================  ==========  ==============================================

The output bus, worst data pin of each case::

   case slow corner, out_clk 10 pF, data 1 pF: setup +9.993 ns, hold +6.924 ns
   case slow corner, out_clk 1 pF, data 10 pF: setup +6.665 ns, hold +10.074 ns
   case fast corner, out_clk 10 pF, data 1 pF: setup +10.282 ns, hold +7.529 ns
   case fast corner, out_clk 1 pF, data 10 pF: setup +8.729 ns, hold +8.992 ns

Hand-off views
--------------

``make handoff`` (16:03:14 to 16:10:23 UTC, 7 min 9 s, status 0) built all
12 files from this run's final database; they are not release views, since
the run did not sign off:

==============================  ==============  ==============
file                            size (bytes)    release-1
==============================  ==============  ==============
``duckweed_chip.gds``           168,289,360     169,379,270
``duckweed_chip.lef``           10,003          10,003
``duckweed_chip_slow.lib``      35,042          35,039
``duckweed_chip_typ.lib``       35,036          35,036
``duckweed_chip_fast.lib``      35,038          35,038
``duckweed_chip.v``             16,718,365      16,663,280
``duckweed_chip_pwr.v``         18,764,205      18,709,210
``duckweed_chip_slow.spef``     76,707,973      77,024,677
``duckweed_chip_typ.spef``      76,721,411      77,039,306
``duckweed_chip_fast.spef``     76,749,096      77,067,199
``duckweed_chip_func.sdc``      15,296          15,296
``duckweed_chip_shift.sdc``     10,674          10,674
==============================  ==============  ==============

The LEF is the same size because the die differs only in its figures
(2,800 against 2,819 um) and the pins are the same bond pads.

Whole run
---------

=====================================  =========================================
part                                   run time
=====================================  =========================================
synthesis to the tree stage            14 min 44 s (12:00:46 to 12:15:30 UTC)
first global route, lost               29 min 24 s, and 17 min 21 s stopped
                                       until the resumption at 13:02:15 UTC
global route to the final database     1 h 51 min 47 s (13:02:15 to 14:54:02)
sign-off command                       45 min 34 s
the project's own checks               23 min 38 s
``make signoff`` without the lost      3 h 15 min 43 s
part and the stop
``make handoff``                       7 min 9 s
=====================================  =========================================

The flow and the sign-off took 3 h 16 min in this run against release-1's
6 h 24 min; the ECO round was 26 of the flow's 127 minutes. During the
sign-off command and the own checks, a trial of the fixes (trial-6, then
trial-7, at 8 threads) and a CI run shared the machine, from 15:17 UTC on.

Not run
-------

The kit's extra DRC decks (``extra_rules = false``, as at every recorded
sign-off). ``make chip-image`` and ``make output-bus-same-edge`` were not run
on this database, since it is not released. Clock power at the typical
corner on the global routes (``make flow-clock-power``) was not taken; the
ECO's measure found no register clock pin above 120 ps at the typical corner
on the routed extraction, and sign-off's worst clock-pin slew was 72.5 ps.
