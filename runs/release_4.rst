release-4: the layout of the repaired RTL
=========================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` at ``f0456a2`` with an empty build folder
(``/work/release4``, build folder ``/var/cache/duckweed/release4/build``),
beside the folder that holds the locked copy of the limits. The RTL is the
first change since the freeze at ``f736f7b``: acquisition slips the earliest
arrival to bin 16 and the timing loop corrects every ``dmin`` below the
origin (``519ded3``), and the input writer's assertion allows a push that
replaces a pending word of the same address (``2831446``). The flow is
release-3's second attempt's (75 spare groups planned; the placement made
74). The machine's load was logged once a minute; local CI ran beside the
clock-tree and global-route stages (22:58 to 23:27 UTC) and the final stage
(01:01 to 01:27 UTC), and metal-4 (the lock-lost patch on this run's final
database) beside the sign-off command from 01:26 UTC.

Local CI (``.ci/run`` in a clean clone with an empty home) passed on
``d1a89ff`` (9 passed, 0 failed), whose RTL and flow are this run's.

Stages
------

Started at 22:49:24 UTC.

=========================  =============  ==================================
stage                      time           end (UTC)
=========================  =============  ==================================
synthesis                  1 min 19 s     22:50:43
floorplan                  16 s           22:50:59
global placement           4 min 35 s     22:55:34
placement                  59 s           22:56:33
clock tree                 2 min 22 s     22:58:55
global route               27 min 6 s     23:26:01
detailed route             33 min 43 s    23:59:44
ECO, two rounds            60 min 37 s    01:00:21
final stage                25 min 21 s    01:25:42
sign-off command           43 min 45 s    02:09:31
project's checks           17 min 40 s    02:27:11
=========================  =============  ==================================

The flow to the final database took 2 h 36 min. The ECO stage took 23
minutes longer than release-3's first attempt: the second round's reroute
(46 nets) ran 35 of the router's repair passes before it ended with 0
violations.

Global placement made 74 spare groups (32 on the grid, 12 in the corridors,
11 for far cells, 10 for empty rows, 9 for the control units), 2,072 cells;
the scan stitcher made 8 chains of 853 and 854 cells with 3 lockup latches.
The tree and global-route stages (``4_1_cts.log`` to ``4_3_out_clk_hold.log``,
``global_route.log``)::

   post_cts: before repair, setup -2.905 ns, hold -2.972 ns
   [INFO RSZ-0032] Inserted 1549 hold buffers.
   shift_hold: cts, after repair, setup 3.894 ns, hold 0.100 ns
   out_clk_hold: fast corner, clk_core into out_clk_int, hold 0.130 ns after repair
   Total          3781534        526631           13.93%             0 /  0 /  0
   global_route_repair: before repair, setup -0.814 ns, hold -2.004 ns
   [INFO RSZ-0038] Inserted 1214 buffers in 882 nets.
   global_route_repair: after repair, setup 0.165 ns, hold -2.004 ns
   shift_hold: global_route, after repair, setup 4.193 ns, hold 0.100 ns
   Total          3781534        542386           14.34%             0 /  0 /  0
   global_route_split: 162 long nets split by a buffer

No route of the stage left overflow. The detailed route ended with 0
violations and 3,897,000 um of wire. The ECO rounds::

   eco: 106 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: after repair and routing, setup 0.174 ns, hold -1.903 ns
   eco: 23 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: after repair and routing, setup 0.155 ns, hold -1.896 ns

The hold figures of the ECO's three-corner session are the false misses
from clk_core into out_clk_int that the sign-off, one corner a session,
finds met. The final stage's wire-order check listed 0 partially annotated
nets.

Sign-off
--------

``signoff run signoff/duckweed_chip.toml -j 12 --record`` (signoff 1.6d)::

   PASS  lock (3 of 3), design (14 of 14), size, structure (7 of 7),
         equiv (6 of 6), bench (17 of 17), crossings (6 of 6), coverage,
         placement, antenna, parasitics (3 of 3), corners (12 of 12),
         grid (11 of 11), clocks (19 of 19), exceptions, sdc (22 of 22),
         constrained (19 of 19), macros (7 of 7), power (5 of 5),
         gatesim (24 of 24), rtl (6 of 6), ir (2 of 2), mutants,
         drc (3 of 3), lvs (26 of 26), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed (the MISO pad alone in each of
         the six capacitance items, the pending rows)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.23787 ns (at least 0), scan_en to
              u_core/u_bank_array/g_bank[4].u_bank/b2_wdata[40]$_DFFE_PN0P_/SCE;
              16 of 21645 endpoints miss, by 2.552 ns in all
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool: row,
         the same 51 bond-pad ports)
   SIGNOFF FAIL duckweed_chip (not signed off): 26 passed; failed: slack;
         open: routing, electrical

``scripts/pending_scope.py`` then read the report: each of the six
capacitance items lists the MISO pad alone (``PENDING SCOPE PASS: 3 pin
rows, 6 items under them``).

The setup miss
~~~~~~~~~~~~~~

Every clocked path meets setup at the slow corner (worst +0.125 ns, the
search butterfly's ``x_negate_re[1]`` to ``pair_high_im[16]``). The 16
missing endpoints are the scan-enable pins (SCE) of bank 4's B2 write-data
registers, on the bound that the functional constraints put on ``scan_en``
(``set_max_delay`` of one core period, ignoring clock latency, since the
pin is held low while the chip works). The path from the pad to them
passes 17 buffers, 12 of them ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that
placement's repair strung along the net, each driving 50 to 180 fF with
transitions up to 0.73 ns, and arrives at 8.305 ns against 8.067 ns.

The flow's own extraction of the same database, in metal-4's whole-chip
timing (``make eco-timing``, OpenROAD's extraction at the slow corner),
reads this path at +0.237 ns. The sign-off reads the slow corner with 1.12
times the extracted capacitance (its note on the kit's nominal extraction
rules), and a path of this kind, almost all wire and weak drivers, loses
about 0.47 ns to that. The ECO rounds repair setup with a margin of 0.15 ns
at the extracted capacitance, so they saw this path met. Release-2 and
release-3 ended with setup at +0.496 and +0.232 ns; the chain of weak
buffers on ``scan_en`` depends on where placement puts the scan cells.

A scratch OpenROAD session on the final database (not part of the flow)
extracted it with the kit's rules as the ECO does, read the functional
constraints with the slow libraries, and timed the ``scan_en`` paths twice:
with that SPEF, +0.2368 ns; after ``adjust_rc -res_factor 1.0 -cc_factor
1.12 -gndc_factor 1.12`` and a second SPEF, -0.23787 ns on the same
endpoint, the sign-off's figure to the last digit. The fix therefore
belongs in the flow: the ECO's repair session reads the slow corner from a
SPEF scaled in this way, as the sign-off reads it, and the ``scan_en`` net
gets a buffer tree built for its fan-out instead of the chains that
placement's repair leaves. Neither is made in this run.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran them after the sign-off command and ended with
status 2 (the sign-off's FAIL and the four-state run below):

==================  ===========================================================
check               result
==================  ===========================================================
pending rows        PENDING SCOPE PASS, 6 items under the 3 pin rows
floorplan check     FLOORPLAN PASS, utilization 0.5325 in 0.525 to 0.535
                    (1,042,300 um2 of cells and 1,200,819 um2 of banks on
                    4,212,797 um2); 2,072 spare cells in 74 groups, none off
                    VDD or VSS, none with the wrong mark; 8 chains of 853 and
                    854 cells
spare coverage      SPARE COVERAGE PASS: 74 whole groups; 68,515 standard
                    cells, 95th percentile 144.1 um, worst 170.4 um
scan flush          SCAN FLUSH PASS: each chain shifts in its length (853 or
                    854 cycles), typical corner with the routed delays
output bus          OUTPUT BUS PASS (worst: data at 10 pF, slow corner, setup
                    +7.015 ns; out_clk at 10 pF, slow corner, hold +6.726 ns)
four-state,         func: FOURSTATE PASS, every control output known from
netlist             reset cycle 1. shift: FOURSTATE FAIL (38 errors)
==================  ===========================================================

The four-state run in shift mode fails as in release-3: the locked bench
checks ``scan_out`` from shift cycle 831, and the chains now hold 853 and
854 cells, so ``scan_out[0]`` and ``[7]`` carry unknown bits to cycles 849
and 851 (known from cycles 849, 756, 579, 824, 562, 830, 465 and 851 for
``scan_out[0]`` to ``[7]``).

``make handoff`` then built the hand-off views.

Figures
-------

Release-3's first attempt's figures are the RTL before the change with 66
spare groups (run record release-3); this run's are from its sign-off report,
``scripts/cell_area.py``, ``make bank-timing`` and ``make flow-clocks`` on
its final database and sign-off parasitics (run after the project's checks).

=======================================  =========================  =========================
figure                                   release-3, first attempt   release-4
=======================================  =========================  =========================
power at the slow corner, workload       57.69 mW                   58.02 mW
of it: clock network                     12.26                      12.51
pads                                     23.29                      23.29
internal, switching, leakage             24.80, 32.81, 0.082        24.93, 33.01, 0.083
cells after synthesis (sign-off count)   -                          57,188
standard cells, area                     69,661, 1,027,286 um2      70,765, 1,042,300 um2
spare cells                              1,848 in 66 groups,        2,072 in 74 groups,
                                         26,106 um2 (2.54 %)        29,270 um2 (2.81 %)
tree buffers                             1,714, 30,961 um2          1,736, 31,385 um2
repair buffers and delay cells           9,730, 108,454 um2         10,179, 114,400 um2
antenna diodes                           251 (1,366 um2)            178 (969 um2)
cells without tree, repair, diodes,      860,399 um2                866,276 um2
spares
utilization, final                       53.09 %                    53.25 %
core                                     2,048.64 x 2,048.76 um     2,052.48 x 2,052.54 um
die                                      2,811 um, 7,901,721 um2    2,815 um, 7,924,225 um2
scan chains                              8 of 847 and 848           8 of 853 and 854
setup, slow corner, func / shift         +0.232 / +4.487 ns         -0.238 (scan_en bound;
                                                                    clocked +0.125) /
                                                                    +4.453 ns
hold, fast corner, func / shift          +0.056 / +0.056 ns         +0.059 / +0.059 ns
clk_core port skew, slow, func / shift   0.364 / 0.392 ns           0.424 / 0.390 ns
worst clock-pin slew, typical            101.3 ps                   94.0 ps
clk_core latency, slow corner (mean)     3.132 ns                   3.231 ns
bank A_CLK minus D4 mean, slow corner    -0.075 to +0.088 ns        -0.079 to +0.132 ns
worst A_CLK to D4 slack, slow corner     +0.741 ns (bank 3)         +0.682 ns (bank 4)
signal wire                              3,793,170 um               3,862,980 um
IR drop, worst rail                      0.559 %                    0.586 %
long-net drivers, first ECO round        72                         106
flow to the final database               2 h 33 min                 2 h 36 min
=======================================  =========================  =========================

The cells without tree, repair, diodes and spares grow by 5,877 um2: the
detector's earliest-pick compare (eight bins, a pair a cycle) and the
stages of the timing loop, less the pick-magnitude registers that are gone,
and the 6 more scan cells of the chains. Total power rises by 0.33 mW and
lies 0.02 mW above the 58.0 mW that release 1.2's job set for release-3;
the clock network, 12.51 mW, stays under its 12.6 mW. Bank read paths at the
slow corner, in ns (``make bank-timing``):

====  ================  ===========  ========  ======================
bank  request to macro  A_CLK to D4  D4 to X5  hold at macro (fast)
====  ================  ===========  ========  ======================
0     +5.601            +1.039       +3.979    +0.151
1     +5.552            +0.801       +3.644    +0.081
2     +5.552            +1.015       +4.728    +0.085
3     +4.829            +0.874       +4.211    +0.192
4     +5.799            +0.682       +3.845    +0.059
5     +5.530            +0.983       +4.404    +0.093
6     +5.240            +0.848       +3.219    +0.166
7     +5.865            +0.953       +4.258    +0.109
====  ================  ===========  ========  ======================

The sign-off's fast-corner hold, +0.059 ns, is bank 4's ``b2_addr[6]`` to
its macro.

Not done
--------

The setup miss is not repaired, so this run is not a release. The trial of
the lock-lost patch on its final database is run record metal-4.
