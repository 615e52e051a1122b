release-6: the second RTL change from an empty build folder
===========================================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` (``/work/release6``, build folder
``/var/cache/duckweed/release6/build``). It builds the RTL of the second
change (the detector's symbol alignment check and loss of timing; README,
"RTL") with the flow of release-5, from synthesis on.

Starts
------

The run was started at the detector's commits ``85c0711``, ``97fe7a5`` and
``1e13290`` and stopped by hand each time the RTL changed again, before the
global-route stage had ended. The fourth start, at ``e99d113``, ended in the
global-route stage::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          3835161        566006           14.76%             2 /  0 /  7
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: global_route.tcl, 121 GRT-0116

The route after the repair session's hold repair left, after the flow's 30
congestion iterations, 7 gcells one track over their capacity of 25 on the
horizontal layers (Metal3 2, Metal5 5), at x = 540 and 1,670 um and y =
1,692 to 1,764 um: the pin edges of banks 1 to 3, among the banks' read and
write data nets. The detector's new logic grew the core from 2,052.48 to
2,064 um, so the banks and their corridors moved. The repair session now
routes such a route again with 100 iterations, as the split session already
did (``e7ef3db``), and the fifth start ran at ``e7ef3db``, which also holds
``7827c99``'s textual rewrite of the detector's arrays for Icarus Verilog.

Stages
------

The fifth start, from synthesis, in the same build folder (every stage's
content key had changed with the RTL):

===============================  =============  ==================================
stage                            time           end (UTC)
===============================  =============  ==================================
synthesis                        1 min 14 s     11:10:57
floorplan                        -              11:11:15
global placement                 6 min 44 s     11:18:04
resize and detailed placement    51 s           11:19:26
clock tree and repair            2 min 18 s     11:22:52
global route and its sessions    61 min 44 s    12:24:36
detailed route                   29 min 42 s    12:54:30
ECO, two confined rounds         59 min 52 s    13:54:22
final stage                      22 min 39 s    14:17:01
===============================  =============  ==================================

The flow took 3 h 8 min, 31 minutes more than release-4's from an empty
build folder, most of it in the global-route stage (62 against 27 minutes):
the repair session's route needed the second pass of 100 iterations, the
split session's first route left 5 overflows and was routed again with 100,
and each route takes longer on the larger core.

The tree and global-route stages (``4_1_cts.log`` to ``5_1_split.log``)::

   post_cts: before repair, setup -1.652 ns, hold -2.630 ns
   [INFO RSZ-0032] Inserted 1563 hold buffers.
   shift_hold: cts, after repair, setup 3.928 ns, hold 0.100 ns
   out_clk_hold: fast corner, clk_core into out_clk_int, hold 0.107 ns after repair
   Total          3835161        544550           14.20%             0 /  0 /  0
   global_route_repair: before repair, setup -1.995 ns, hold -2.002 ns
   [INFO RSZ-0038] Inserted 1563 buffers in 870 nets.
   Total          3835161        569681           14.85%             2 /  0 /  4
   global_route_repair: GRT-0116; routing again with 100 congestion iterations
   Total          3835161        569628           14.85%             0 /  0 /  0
   global_route_repair: after repair, setup -0.581 ns, hold -1.997 ns
   shift_hold: global_route, after repair, setup 4.221 ns, hold 0.100 ns
   Total          3835161        571258           14.90%             1 /  0 /  5
   Total          3835161        574153           14.97%             0 /  0 /  0
   global_route_split: 202 long nets split by a buffer

The shift-mode session routes with congestion allowed, for its estimates
alone (1 overflow); every route that the detailed route takes ended with 0
overflow. The global-route repair left -0.581 ns (release-4 +0.165 ns) on
the global routes, which read setup about 0.6 ns worse than the extraction;
the ECO found +0.156 ns on the detailed route. The detailed route ended with
0 violations and 4,170,152 um of wire (release-4 3,897,000 um), with 202
long nets split against 162.

The ECO rounds (``5_4_eco1.log``, ``5_4_eco2.log`` and their measure
sessions)::

   eco: 126 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: before repair, setup 0.156 ns, hold -2.042 ns
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       0* | ... |    0.072 | ... | u_core/u_bank_array/g_bank\[2\].u_bank/read_data\[44\]...
    final | ... |    0.232 | ... | u_core/u_bank_array/g_bank\[1\].u_bank/b2_addr\[3\]...
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 312 nets to route again
   eco: 40 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: before repair, setup 0.171 ns, hold -2.045 ns
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
       0* | ... |   -0.115 | ... | u_core/u_bank_array/g_bank\[4\].u_bank/read_data\[32\]...
    final | ... |    0.239 | ... | u_core/u_bank_array/g_bank\[0\].u_bank/b2_wdata\[41\]...
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 88 nets to route again

Both rounds' detailed routes ended with 0 violations. The repair works to a
margin of 0.15 ns, so it lists endpoints between 0 and 0.15 ns too. The hold
figures of the ECO's three-corner session are the false misses from clk_core
into out_clk_int that the sign-off, one corner a session, finds met (run
record release-4).

Sign-off
--------

The sign-off command (``signoff run signoff/duckweed_chip.toml -j 12
--record``) at ``86adf99``, 41 minutes::

   SIGNOFF OPEN duckweed_chip (not signed off): 26 passed; open: routing, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The open items are the pending rows: the MISO pad's load at every corner and
mode (10.25 pF at the slow corner, 10.24 pF typical and fast, against 10 pF),
the ``tool:`` routing row (the same 51 bond-pad ports on TopMetal2), and the
die-area goal::

   die_area_um2 fail 7.9863e+06 (at most 7.9524e+06)

The limit derives the die of 2,820 um from the cell area before the second
change. ``scripts/core_side.py`` planned a final cell area of 1,058,067 um2
(the growth of run trial-2 on the scan netlist, and the spares) and sized
the core to 2,064.00 x 2,063.88 um at 53.01 %; the final cell area is
1,070,037 um2, 53.31 %. The next smaller core of its steps, 2,060.16 um,
planned 53.21 % on a die still above 2,820 um, and 2,056.32 um, within the
limit's die, 53.40 %. The item is in the pending list as a limit that
misstates the requirement of 53 % utilization.

Every other check passed, among them slack (36 of 36), clocks (19 of 19;
clk_core port skew 0.439 ns against 0.5 ns, worst clock-pin slew 113.0 ps),
DRC (no marker), LVS (26 of 26), parasitics (0 of 71,514 nets partially
annotated), antenna, IR drop, power and the bench on RTL and both netlists.

The project's checks in ``make signoff``, about 6 minutes, all passed::

   PENDING SCOPE PASS: 3 pin rows, 6 items under them
   pass scan chains: 8 chains of [875, 876, 875, 876, 875, 876, 875, 876] cells, 7004 of 7004 scan cells, 0 inverting links
   FLOORPLAN PASS
   SPARE COVERAGE PASS
   SCAN FLUSH PASS
   OUTPUT BUS PASS
   chains: 8 of [875, 876, 875, 876, 875, 876, 875, 876] cells, 7004 of 7004 scan cells, longest chain 876 cells
   shift: known: scan_out[7] from cycle 873
   FOURSTATE PASS

The four-state run passed ``+chain_length=876`` to the bench, which checks
the scan outputs from shift cycle 876 on; the latest scan output became
known at cycle 873. The pending row ``fourstate_shift`` was removed after
this run.

``make handoff`` then built all 12 files (GDS, LEF, netlist and its power
copy, Liberty, SPEF and SDC) from the final database, in about 8 minutes
beside a run of the test command.

Figures
-------

From the sign-off report, ``scripts/cell_area.py``, ``make bank-timing`` and
``make flow-clocks`` (release-5's, on the RTL of the first change, beside
them):

=======================================  =========================  =========================
figure                                   release-6                  release-5
=======================================  =========================  =========================
cells after synthesis (sign-off's size)  58,422 (54,490 logic)      57,188 (53,348 logic)
standard cells, area                     72,719, 1,070,037 um2      70,773, 1,042,340 um2
repair buffers and delay cells           10,856, 123,062 um2        10,178, 114,385 um2
cells without tree, repair, diodes,      885,946 um2                866,282 um2
spares
core, die                                2,064.00 um, 2,826 um      2,052.48 um, 2,815 um
utilization                              53.31 %                    53.25 %
setup, slow corner, func / shift         +0.142 / +4.388 ns         +0.195 / +4.453 ns
hold, fast corner, func / shift          +0.063 / +0.041 ns         +0.059 / +0.059 ns
power, workload, slow corner             57.86 mW (clock 11.93)     58.03 mW (clock 12.51)
IR drop, worst rail                      0.482 %                    0.586 %
signal wire                              4,060,463 um               3,869,932 um
bank A_CLK minus D4 mean, slow corner    -0.092 to +0.160 ns        -0.080 to +0.128 ns
worst A_CLK to D4 slack, slow corner     +0.678 ns (bank 5)         +0.685 ns (bank 4)
=======================================  =========================  =========================

The second change's logic is about 19,700 um2 of the final cells (885,946
against 866,282 um2 without tree, repair, diodes and spares), and the
repair placed 678 more buffers and delay cells.

Not run or not checked
----------------------

* The lock-lost patch (``eco/lock_lost.patch``) was not built on this run's
  final database: ``git apply --check`` passes on the RTL of the run, and
  run metal-5 built it on release-5's database; the metal-only flow, its
  frozen check and its sign-off were not run on release-6.
* The kit's extra DRC decks were left out, as at every release run.
* The bank timing and latency note still gives release 1.1's figures; the
  README gives this run's.
