release-3: the release run of release 1.2
=========================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` with an empty build folder. The RTL is release
1.0's (frozen at ``f736f7b``); the flow adds the spare-cell groups and the
fixes of the trial runs: the wire-order step of the final stage and the tie
cells beside their gates (run record ties-1), the test clock input moved
after the tree (skew-1). The metal-only flow's pin-access test (metal-2) does
not touch the base.

The clone stood in ``/work/release3``, beside the folder that holds the
locked copy of the limits, so that the sign-off's lock check found it. Its
build folder was a link to an empty folder,
``/var/cache/duckweed/release3/build``. The machine's load was logged once a
minute (one-minute load average, 15 cores).

=========  ===========  ===================================================
attempt    commit       end
=========  ===========  ===================================================
first      ``bdd2546``  SIGNOFF OPEN with only the two pending rows open,
                        but the project's spare coverage check failed: 27
                        cells beyond 200 um of every group
second     ``0cf3be5``  started from global placement (section "Second
                        attempt")
=========  ===========  ===================================================

Local CI (``.ci/run`` in a clean clone with an empty home) passed on
``bdd2546`` (8 passed, 0 failed) before the first attempt, and on
``0cf3be5`` before the second (8 passed, 0 failed).

First attempt
-------------

Started at 08:53:48 UTC at ``bdd2546``. metal-2's final fill, whole-chip
timing and frozen check (2 threads) shared the machine until 09:16 UTC,
while this run was in synthesis, floorplan and placement.

=========================  =============  ==================================
stage                      time           end (UTC)
=========================  =============  ==================================
synthesis                  1 min 18 s     08:55:06
floorplan                  17 s           08:55:23
global placement           5 min 37 s     09:01:00
placement                  1 min 15 s     09:02:15
clock tree                 3 min 8 s      09:05:23
global route               27 min 26 s    09:32:49
detailed route             47 min 3 s     10:19:52
ECO, two rounds            38 min 0 s     10:57:52
final stage                28 min 51 s    11:26:43
sign-off command           about 52 min   about 12:19
=========================  =============  ==================================

The flow to the final database took 2 h 33 min (release-2's fourth attempt:
the stages it kept and its own, 2 h 26 min).

Placement, tree and routes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement placed 66 spare groups (31 on the grid, 12 in the
corridors, 13 for far cells, 10 for the control units), 1,848 cells, and
the scan stitcher made 8 chains of 847 and 848 cells with 3 lockup
latches; 1,650 spare gates and tie cells were held FIRM after legalization.

The tree stage (``4_1_cts.log``, ``4_2_shift_hold.log``,
``4_3_out_clk_hold.log``)::

   post_cts: before repair, setup -1.092 ns, hold -2.738 ns
   [INFO RSZ-0032] Inserted 1397 hold buffers.
   shift_hold: cts, before repair, setup 3.896 ns, hold -0.439 ns
   test_clock: u_core/u_clk_rst/u_out_int_mux/u_cell's scan port registers
     -1.060 ns from clk_core's mean; A1 from clknet_1_1_2_clk_core_p2c
     (1.812 ns) to clknet_6_42_0_clk_core_p2c_regs (2.944 ns, 20 um)
   [INFO RSZ-0032] Inserted 411 hold buffers.
   shift_hold: cts, after repair, setup 3.896 ns, hold 0.100 ns
   out_clk_hold: fast corner, clk_core into out_clk_int, hold -0.220 ns before repair
   [INFO RSZ-0032] Inserted 45 hold buffers.
   out_clk_hold: fast corner, clk_core into out_clk_int, hold 0.101 ns after repair

The 66 spare clock gates went on leaves 9 to 179 um from their buffer.

The global-route stage, its shift-hold session and its split session; each
``Total`` line is the final congestion report of one full route::

   Total          3781605        518302           13.71%             0 /  0 /  0
   global_route_repair: before repair, setup -0.144 ns, hold -2.114 ns
   [INFO RSZ-0038] Inserted 1234 buffers in 871 nets.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   Total          3781605        523812           13.85%             0 /  0 /  0
   [INFO GRT-0015] Inserted 193 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   global_route_repair: after repair, setup -0.029 ns, hold -2.081 ns
   Total          3781605        523124           13.83%             0 /  0 /  0
   shift_hold: global_route, before repair, setup 4.150 ns, hold -0.032 ns
   [INFO RSZ-0032] Inserted 25 hold buffers.
   shift_hold: global_route, after repair, setup 4.150 ns, hold 0.100 ns
   Total          3781605        525414           13.89%             0 /  0 /  0
   Total          3781605        529671           14.01%             0 /  0 /  0
   [INFO GRT-0015] Inserted 18 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   global_route_split: 115 long nets split by a buffer

No route of the stage left overflow. The repair's setup miss at the end,
-0.029 ns, is the chain link into ``u_core/u_out_if/out_data[3]``'s scan
input (SCD), which the flow's functional constraints time because they
leave scan_en free; in the sign-off's functional mode scan_en is held low
and that arc is not timed, and in shift mode the period is 40 ns. The
detailed route ended with 0 violations and 3,856,687 um of wire. Its
database, before the ECO, extracted with no partially annotated net
(``flow/wire_order.tcl``'s list step, OpenROAD's extraction), where spares-2
and spares-5 had 2 (ties-1).

The ECO rounds (``eco1_measure.log``, ``eco1.log``, ``eco2_measure.log``,
``eco2.log``)::

   eco: 0 register clock pins above 120 ps at the typical corner
   eco: 0 pad outputs above 1.0 ns at the typical corner
   eco: 72 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 72 long nets split by a buffer
   eco: before repair, setup 0.271 ns, hold -1.971 ns
   eco: 67871 cells held in place
   eco: 247 nets to route again
   eco: 8 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 8 long nets split by a buffer
   eco: 67998 cells held in place
   eco: 27 nets to route again
   eco: after repair and routing, setup 0.272 ns, hold -1.973 ns

The first round listed 72 drivers (release-2's fourth attempt: 85), under
the aim of 50 no more than before. The final stage's wire-order check
listed 0 partially annotated nets and recorded none again.

Sign-off
~~~~~~~~

``signoff run signoff/duckweed_chip.toml -j 12 --record`` (signoff 1.6d),
both modes, all three corners, from 11:26:43 UTC (about 52 min; its last
check, drc, ended 3,110 s after the start)::

   PASS  lock (3 of 3), design (14 of 14), size, structure (7 of 7),
         equiv (6 of 6), crossings (6 of 6), bench (17 of 17), coverage,
         antenna, placement, parasitics (3 of 3), slack (36 of 36),
         corners (12 of 12), grid (11 of 11), gatesim (24 of 24),
         macros (7 of 7), clocks (19 of 19), exceptions, sdc (22 of 22),
         constrained (19 of 19), power (5 of 5), rtl (6 of 6), ir (2 of 2),
         mutants, lvs (26 of 26), drc (3 of 3), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed (the MISO pad's capacitance,
         the pending row, alone in each of the six items)
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool:
         row, the same 51 bond-pad ports)
   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing,
         electrical; not applicable: frozen, rebuilt, levels, faults, record

The parasitics check passes (spares-2: 2 nets partial), and the clocks
check passes with clk_core's port skew at the slow corner 0.364 ns in func
(limit 0.5 ns; release-2 0.279, spares-2 1.198) and 0.392 ns in shift
(limit 1.2 ns; release-2 1.057, spares-2 1.465); the report's largest port
skew, 0.694 ns, is adc_clk's in func (limit 0.9375 ns).

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran them on the final database after the sign-off command,
from about 12:21 to 12:41:16 UTC, and ended with status 2:

==================  ===========================================================
check               result
==================  ===========================================================
floorplan check     FLOORPLAN PASS, utilization 0.5309 in 0.525 to 0.535
                    (1,027,286 um2 of cells and 1,200,819 um2 of banks on
                    4,197,172 um2); spare cells: 1,848 in 66 groups, none off
                    VDD or VSS, none with the wrong mark; 8 chains of 847 and
                    848 cells
spare coverage      SPARE COVERAGE FAIL, below
scan flush          SCAN FLUSH PASS: each chain shifts in its length (847 or
                    848 cycles), typical corner with the routed delays
output bus          OUTPUT BUS PASS
four-state,         func: FOURSTATE PASS, every control output known from
netlist             reset cycle 1. shift: FOURSTATE FAIL (49 errors), below
==================  ===========================================================

The output bus, worst data pin of each case::

   case slow corner, out_clk 10 pF, data 1 pF: setup +10.096 ns, hold +6.781 ns
   case slow corner, out_clk 1 pF, data 10 pF: setup +6.768 ns, hold +9.931 ns
   case fast corner, out_clk 10 pF, data 1 pF: setup +10.346 ns, hold +7.476 ns
   case fast corner, out_clk 1 pF, data 10 pF: setup +8.793 ns, hold +8.939 ns

The four-state run in shift mode fails on the scan outputs alone. The
locked bench (``tb/fourstate/fourstate_tb.sv``) checks scan_out from shift
cycle 831 on, release-2's chain length, since the registers without reset
shift out unknown bits until the chains are loaded from scan_in. With the
spare flip-flops on the chains, as the job asks, the chains hold 847 and
848 cells, and scan_out[0], [3], [5] and [7] carry unknown bits up to cycle
842 to 844 (known from cycles 843, 628, 782, 845, 637, 845, 535 and 845 for
scan_out[0] to [7]; the log prints 20 of the 49 errors). The functional
run, which checks the control outputs, passes. The bench is locked, so its cycle stays; the item is listed as
open (README, open items): the locked check's constant no longer states the
chains' length.

The spare coverage check failed::

   spare groups 66: 66 whole, 0 missing a kind or in use, 0 left out (none)
   standard cells 67562: 95th percentile 145.4 um, worst 393.5 um
     (u_core/u_spi_target/wire26717 at 2001.4 387.4), 27 beyond 200 um
   SPARE COVERAGE FAIL: 27 cells beyond 200 um of a whole group

The 27 cells (listed by a copy of the check that prints each one) are 22
long-wire buffers of the repair at global route (``wire*``, most of them
the crossbar's, in the corner below bank 1 at the core's east edge, x 2,337
to 2,427 um, y 1,434 to 1,476 um) and 5 cells along the core's south edge
(x 1,748 to 2,001 um, y 384 to 486 um: 3 hold cells and 2 buffers). Global
placement had left those rows empty, and the group placement covered only
the cells placed then. The fix (commit ``0cf3be5``): the groups also cover
a 20 um lattice of the free rows within 195 um (implementation notes,
section Spare cells). On this attempt's global placement it adds 9 groups
(75 in all, about 2.9 % of the cell area against the specification's 1.5
to 3 %), and the 27 places lie within 119 um of a group before
legalization.

Figures beside release-2's
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release-2's figures are its fourth attempt's (release 1.1); this attempt's
are from its sign-off report, ``scripts/cell_area.py``, ``make
bank-timing`` and ``make flow-clocks`` on its final database and sign-off
parasitics (run after its hand-off, 12:46 to 12:49 UTC). The attempt is
not released; the second attempt's figures replace these.

=======================================  =========================  =========================
figure                                   release-2                  release-3, first attempt
=======================================  =========================  =========================
power at the slow corner, workload       57.47 mW                   57.69 mW
of it: clock network                     12.08                      12.26
sequential                               17.63                      17.63
combinational                            4.01                       4.05
macros                                   0.46                       0.46
pads                                     23.29                      23.29
internal, switching, leakage             24.74, 32.65, 0.080        24.80, 32.81, 0.082
standard cells, area                     67,657, 998,677 um2        69,661, 1,027,286 um2
spare cells                              none                       1,848 in 66 groups,
                                                                    26,106 um2 (2.54 %)
tree buffers                             1,717, 31,182 um2          1,714, 30,961 um2
repair buffers and delay cells           9,683, 106,342 um2         9,730, 108,454 um2
antenna diodes                           139 (757 um2)              251 (1,366 um2)
cells without tree, repair, diodes,      860,396 um2                860,399 um2
spares
utilization, final                       52.98 %                    53.09 %
core                                     2,037.60 x 2,037.42 um     2,048.64 x 2,048.76 um
die                                      2,800 um, 7,840,000 um2    2,811 um, 7,901,721 um2
scan chains                              8 of 831                   8 of 847 and 848, 3
                                                                    lockup latches
setup, slow corner, func / shift         +0.496 / +4.490 ns         +0.232 / +4.487 ns
hold, fast corner, func / shift          +0.061 / +0.061 ns         +0.056 / +0.056 ns
clk_core port skew, slow, func / shift   0.279 / 1.057 ns           0.364 / 0.392 ns
worst clock-pin slew, typical            77.6 ps                    101.3 ps (dechirp writer's
                                                                    ``block_done``, not traced)
clk_core latency, slow corner (mean)     3.138 ns                   3.132 ns
out_clk_int latency, slow corner         4.209 ns                   3.926 ns
bank A_CLK minus D4 mean, slow corner    -0.126 to +0.042 ns        -0.075 to +0.088 ns
worst A_CLK to D4 slack, slow corner     +0.894 ns (bank 2)         +0.741 ns (bank 3)
signal wire                              3,743,175 um               3,793,170 um
of it TopMetal1                          34,408 um                  27,033 um
IR drop, worst rail                      0.703 %                    0.559 %
long-net drivers, first ECO round        85                         72
flow to the final database               2 h 26 min (stage time)    2 h 33 min
sign-off command                         39 min 0 s                 about 52 min
=======================================  =========================  =========================

*Power.* The total rises by 0.21 mW and stays under 58.0 mW; the clock
network by 0.18 mW, under 12.6 mW: the 66 spare clock gates' clock pins on
register-tree leaves (the spare flops behind them draw no clock power in
function, where scan_en holds the gates off), and a few more tree buffers'
loads. Switching power rises by 0.16 mW with the longer wire. Leakage rises
by 0.002 mW with the spares' cells.

*Area.* The spares are 26,106 um2, 2.54 % of the cell area, inside 1.5 to
3 %; the cells without tree, repair, diodes and spares are release-2's to
3 um2. The repair added 2,112 um2 more; antenna diodes 112 more, 193 of
the repair's at global route (release-2's fourth attempt: 44), which was
not traced. Utilization is 53.09 %, inside 53.0 +/- 0.5 %, on the core
that ``scripts/core_side.py`` sized with 65 groups.

*Timing.* Setup at the slow corner is 0.26 ns below release-2's and
positive; the worst path was not compared with release-2's. clk_core's
port skew falls in shift from 1.057 to 0.392 ns, since the out_clk_int
mux's test input now sits deeper in clk_core's tree (skew-1); its func
figure rises to 0.364 ns, under 0.5 ns. out_clk_int's latency falls by
0.28 ns with it.

Second attempt
--------------

Started at 12:52:29 UTC at ``0cf3be5`` in the same clone and build folder
(``runs/signoff.csv``, which the first attempt's ``--record`` had rewritten,
restored first). The stamps of synthesis and floorplan stand; global
placement and every later stage run again, since
``flow/spare_cells.tcl`` changed. The continuous integration run on
``0cf3be5`` placed 75 groups (31 on the grid, 12 in the corridors, 13 for
far cells, 9 for empty rows, 10 for the control units), 2,100 cells; the
scan chains will hold about 850 cells each.

=========================  =============  ==================================
stage                      end (UTC)      result
=========================  =============  ==================================
global placement           12:58          75 groups, 2,100 spare cells
placement                  13:00
clock tree                 13:03          chains of 849 and 850 cells
global route               13:40          0 overflow in every route; repair
                                          -0.467 to +0.017 ns; 139 long
                                          nets split
detailed route             14:23          0 violations, 3,828,007 um
ECO, two rounds            14:56          76, then 16 long-net drivers;
                                          setup +0.251 ns on its extraction
final stage                15:29          wire-order check: 0 partially
                                          annotated nets
=========================  =============  ==================================

The flow to the final database took 2 h 37 min. The sign-off command had
started on it when the working session ended, and it ended with the
session, so the second attempt has no sign-off, no project checks and no
hand-off. The machine was then replaced, and its build folder and the first
attempt's kept files with it. The attempt was not resumed: the next full
run, release-4, is built from the RTL repaired for three faults of the
detector and the input writer (run record release-4), so release-3's
layout no longer matches ``rtl/``.
