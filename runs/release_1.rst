release-1: the release run
==========================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` with an empty build folder. This is the run from
which release 1.0 is taken: its final database, GDS, sign-off result and
hand-off views are the release's.

Where it ran, and where it stopped
----------------------------------

The run began as rebuild-3 (run record rebuild-3): a clean clone of commit
``469b9d7`` in ``/var/cache/duckweed/rebuild3/src``, with its build folder
``/var/cache/duckweed/rebuild3/build`` empty, started at 18:07 UTC on
2026-12-24. It stopped at about 20:05 UTC, when the machine was stopped, in
the first ECO round's detailed route, with the stamps of every stage up to
the detailed route (``route-d28242c616ba2c41``) written.

The same clone and build folder came back on the next start of the machine.
The clone was fast-forwarded to commit ``5672665``, which differs from
``469b9d7`` only in ``README.md``, ``doc/implementation.rst`` and ``runs/``,
so every stage key is the same. ``make -n signoff`` then listed the three ECO
rounds, the final stage, the sign-off command, the project's own checks and
nothing before them. The run was resumed at 20:52 UTC by the same two
commands, from the first ECO round, which ``make`` ran again from its start
(the round's stamp had not been written). No file of the build folder was
written by hand.

Stage times and databases
-------------------------

Times are the flow's own (``Elapsed time`` of each ORFS log) for the stages
to the detailed route, and the times between stamps for the ECO rounds and
the final stage. The stages to the detailed route ran before the stop, while
the machine also ran the closure-2 experiment (until about 18:25 UTC) and a
CI run (19:05 to 19:35 UTC); the later stages ran alone, but for the reports
named below and the comparison of the GDS (one core each). The SHA-1 of
each stage database is the first 20 characters that ORFS logs, or, for the
build folder's own databases, ``sha1sum`` of the file; rebuild-2's are from
its build folder (commit ``92754e6`` at 6 threads, taken on to its final
database in signoff-10).

=======================  ================  ==========================  ==========================
stage                    time, 12 threads  SHA-1 (first 20)            rebuild-2, 6 threads
=======================  ================  ==========================  ==========================
synthesis                2 min 14 s        (netlist not hashed)        1 min 47 s
floorplan                10 s              ``7f47f48dfebac1c49de6``    equal, 23 s
global placement         8 min 28 s        ``0799f8da8716265b55e5``    equal, 6 min 29 s
resize                   40 s              ``3dd07a082b489bd3f559``    equal, 1 min 27 s (both)
detailed placement       1 min 15 s        ``8d97e30934043a26a59a``    equal
clock tree and repair    2 min 54 s        ``544887245ff9ae8c34cf``    equal, 2 min 14 s
global route and repair  12 min 13 s       ``fd3f0a21c7dad97caf09``    equal, 11 min 21 s
detailed route           71 min 37 s       ``ed996c68169717fe4183``    equal, 111 min 11 s
ECO round 1              65 min 39 s       ``bb5f3e8252d8899db98d``    equal, 76 min
ECO round 2              80 min 33 s       ``6e4de087c4e9d2e20c33``    equal, 84 min
ECO round 3 (confined)   25 min 30 s       ``2ec063a03eeef359e786``    equal, 39 min
final stage              30 min 57 s       ``3d6b6902304abbcf1bab``    equal, 33 min
=======================  ================  ==========================  ==========================

The detailed route's row gives the SHA-1 of ``routed.odb`` (after the filler
cells), whose ORFS log gives ``c794d986acfb70c15fce`` before them, as in
rebuild-2. The rows up to the detailed route are those of run record
rebuild-3, since they are the same run.

The final GDS (``6_final.gds``, seal ring and both fills) is not equal byte
for byte to rebuild-2's, since a GDS file records the time at which it and
each of its cells were written. Compared record by record with those dates
left out (a short Python reading of the two files, not kept in the
repository), its 14,798,281 records equal rebuild-2's. So the release's
layout is the one that signoff-10 judged, made again here by one run, with
the stop above, from an empty build folder.

ECO rounds
----------

Each round's measure (``build/chip/ecoN_measure.log``)::

   round 1: eco: 229 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   round 2: eco: 101 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   round 3: eco: 49 drivers of long nets above 240 fF or 1.9 ns at the slow corner
            eco: 67943 cells held in place
            eco: 147 nets to route again
            eco: after repair and routing, setup 0.245 ns, hold -1.548 ns

The lists of long nets of the three rounds (``eco1_long_nets.txt`` to
``eco3_long_nets.txt``) are byte for byte rebuild-2's. The setup and hold
figures in the rounds' logs are not the sign-off's: they come from one
session with all three corners loaded, in which out_clk_int's latency takes
the slow corner's value at the others and shows false misses from clk_core
into out_clk_int (``flow/eco.tcl`` says so), and the round leaves those paths
out of its repair.

Sign-off
--------

``signoff run signoff/duckweed_chip.toml -j 12 --record`` (signoff 1.6d),
from 00:14:42 to about 01:11 UTC, 3,392 s to its last check (drc), both
modes, all three corners. The tool's lines, shortened::

   PASS  design, size, structure, equiv (6 of 6), crossings (6 of 6),
         bench (17 of 17), coverage, parasitics, slack (36 of 36),
         corners (12 of 12), antenna, placement, grid (11 of 11), exceptions,
         clocks (19 of 19), sdc (22 of 22), macros, gatesim (24 of 24),
         constrained (19 of 19), power, rtl, mutants, ir, lvs (26 of 26),
         drc (3 of 3), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed: capacitance, both modes, every
                      corner, u_pad_spi_miso/pad 1.025e+04 fF slow,
                      1.024e+04 fF typical and fast (at most 1e+04)
   OPEN  routing      5 of 6 items passed: top_layer, 51 nets above TopMetal1
                      (the bond pads' TopMetal2 port shapes)
   N/A   lock         (no locked copy of the limits was found beside the
                      clone, so nothing was compared)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN duckweed_chip (not signed off): 26 passed; open: routing,
         electrical; not applicable: lock, frozen, rebuilt, levels, faults,
         record

Both open checks fail only on the items of ``signoff/pending``; the
``tool:`` row of the routing top layer was tried again by this run and fails
as before on the same 51 bond-pad ports. The count is 26 and not signoff-10's
27 because the lock check found no locked copy of the limits beside the
clone's folder (the clone stands in ``/var/cache``), so it compared nothing.
The lock check was therefore run on its own in the project's usual checkout,
at the same commit, with its own output folder::

   signoff run signoff/duckweed_chip.toml --only lock --out /var/cache/duckweed/lockcheck
   PASS  lock         2 of 2 items passed, 0 s

Counting it, 27 checks pass, as in signoff-10. ``runs/signoff.csv``, written
by the run, has every value equal to signoff-10's, so the committed file is
unchanged:

=====================================  =====================================
figure                                 release-1 (equal to signoff-10)
=====================================  =====================================
setup slack, slow corner               func +0.394 ns
hold slack, fast corner                +0.053 ns
timed endpoints                        39,981, of which 13,750 under 21
                                       exceptions
power, workload at the slow corner     71.715 mW
standard-cell area                     1,042,164 um2
signal wire                            3,675,600 um
die and core                           7,946,761 um2 (2,819 um side),
                                       core 4,228,452 um2
cells after synthesis (size check)     56,579
bench: cycles per sample, search       7.2996, 1,293 cycles
LVS                                    26 of 26
DRC                                    3 of 3 (main, density and well
                                       decks); the extra decks not run
=====================================  =====================================

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the final database,
from 01:11:25 to 01:34:58 UTC (23 min 33 s), and ended with status 0 at
01:34:58 UTC, 16,975 s after the resumption:

==========================  =========  ==========================================
check                       time       result
==========================  =========  ==========================================
floorplan check             71 s       FLOORPLAN PASS
scan flush                  16 min     SCAN FLUSH PASS: 8 chains of 831 cells,
                            34 s       each 831 cycles, 6,648 of 6,648 scan
                                       cells, 0 inverting links, typical corner
                                       with the routed delays
output bus                  3 min      OUTPUT BUS PASS, the report line for
                            56 s       line as signoff-10's (below)
four-state, netlist         112 s      FOURSTATE PASS in both modes, first
                                       known cycles as in signoff-10
==========================  =========  ==========================================

Output bus with unequal board loads (``flow/report_output_bus.tcl``, this
run's parasitics, one corner and load case a session), the worst data pin of
each case::

   case slow corner, out_clk 10 pF, data 1 pF: setup +10.480 ns, hold +6.640 ns
   case slow corner, out_clk 1 pF, data 10 pF: setup +7.151 ns, hold +9.791 ns
   case fast corner, out_clk 10 pF, data 1 pF: setup +10.456 ns, hold +7.443 ns
   case fast corner, out_clk 1 pF, data 10 pF: setup +8.903 ns, hold +8.907 ns
   OUTPUT BUS PASS

Four-state simulation of the final netlist (``scripts/fourstate.py
netlist``): in the functional mode every control output (``out_clk``,
``out_valid``, ``out_sop``, ``irq``, ``lock``, ``spi_miso`` and its pad
enable) is known from reset cycle 1; in scan shift ``scan_out[0]`` to
``scan_out[7]`` are known from cycles 827, 623, 691, 793, 372, 828, 824 and
828 of the first 831 shift cycles.

Reports on the final database
-----------------------------

With this run's parasitics (``build/signoff/duckweed_chip/parasitics``), one
corner a session, run beside the sign-off command's last two checks (LVS
and DRC, then on about six cores), from 00:45 to 00:49 UTC:

* ``make bank-timing CORNER=slow`` and ``CORNER=fast``: both reports are line
  for line those of signoff-10, so the bank timing note's table stands.
  Worst per part: request to macro +4.493 ns (bank 4), A_CLK to D4
  +0.624 ns (bank 6), D4 to X5 +4.013 ns (bank 7), hold at a macro input
  +0.059 ns at the fast corner (bank 7).
* ``make flow-clocks STAGE=6_final`` at both corners: line for line
  signoff-10's but for the path of the parasitics file. Banks 4 and 6 have
  their A_CLK 0.230 and 0.211 ns after their D4 registers' mean at the slow
  corner, against the specification's 0.2 ns (an open item of the
  integration notes).

After the hand-off, alone on the machine:

* ``make output-bus-same-edge`` (the data launched on ``out_clk``'s own
  edge, the bad input of the output-bus check) ends ``OUTPUT BUS FAIL`` with
  hold -1.870 ns at the slow corner and -1.067 ns at the fast one, as in
  signoff-10, and the target passes because the check fails.
* ``make chip-image``: ``runs/chip_release_1.png``, equal byte for byte to
  the picture drawn from rebuild-2's final database in signoff-10, which it
  replaces in the README.

Hand-off views
--------------

``make handoff`` (305 s, 01:34:58 to 01:40:03 UTC, status 0), from
``6_final.odb`` and ``6_final.gds``. Each file is compared with signoff-10's
hand-off view of rebuild-2's final database:

==============================  ==============  ===========================
file                            size (bytes)    against signoff-10's
==============================  ==============  ===========================
``duckweed_chip.gds``           169,379,270     same size; the dates differ
``duckweed_chip.lef``           10,003          equal
``duckweed_chip_slow.lib``      35,039          equal
``duckweed_chip_typ.lib``       35,036          equal
``duckweed_chip_fast.lib``      35,038          equal
``duckweed_chip.v``             16,663,280      equal
``duckweed_chip_pwr.v``         18,709,210      equal
``duckweed_chip_slow.spef``     77,024,677      2 bytes shorter: the date
``duckweed_chip_typ.spef``      77,039,306      2 bytes shorter: the date
``duckweed_chip_fast.spef``     77,067,199      2 bytes shorter: the date
``duckweed_chip_func.sdc``      15,296          equal
``duckweed_chip_shift.sdc``     10,674          equal
==============================  ==============  ===========================

The SPEF files differ only in their ``*DATE`` line ("Friday December 25"
against "Thursday December 24"); the hand-off GDS, like the final one, holds
the time it was written.

Whole run
---------

=====================================  ==================================
part                                   run time
=====================================  ==================================
flow to the detailed route (before     1 h 41 min 34 s (18:07:14 to
the stop)                              19:48:48 UTC)
ECO rounds and final stage (after the  3 h 22 min 39 s (20:52:03 to
resumption)                            00:14:42 UTC)
sign-off command                       56 min 43 s (to 01:11:25 UTC)
the project's own checks               23 min 33 s
``make signoff`` in all                6 h 24 min 29 s
``make handoff``                       5 min 5 s
=====================================  ==================================

The lost part of the first ECO round before the stop (about 16 minutes) and
the time between the stop and the resumption are not counted.
``make signoff`` took more than twice the 3 hours aimed at: the detailed
route and the three ECO rounds are 4 h 3 min of it, and two attempts to
shorten them (closure-1 and closure-2) did not succeed.

Release 1.0's targets and results
---------------------------------

The README's table of targets at release 1.0, with each figure's run as it
stood then. Release 1.1's README replaces it with release-2's figures.
Release 1.0's layout picture, drawn by ``make chip-image`` from release-1's
final database, is ``runs/chip_release_1.png``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - bank read latency, every reading requester and bank
     - fixed, at most 7 cycles
     - 5 cycles for all 16 pairs (S and L0 to banks 0 to 7); the input writer only writes (2 cycles)
     - ``make unit-bank_array``, commit f736f7b
   * - worst read-path slack per bank, slow corner
     - positive
     - request to macro +4.493 ns (bank 4), A_CLK to D4 +0.624 ns (bank 6), D4 to X5 +4.013 ns (bank 7); table below
     - release-1's extraction (``make bank-timing``), equal to signoff-10's
   * - throughput
     - at most 7.3 core cycles per complex sample
     - 7.2996 (no overflow, every packet equal to the model)
     - release-1 (bench)
   * - single-channel search
     - at most 1,880 cycles
     - 1,293
     - release-1 (bench)
   * - line and branch coverage
     - 90 %
     - 99.19 % and 98.44 %
     - signoff-8 (release-1: pass)
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 20 of 20
     - signoff-8 (release-1: pass)
   * - cells after synthesis
     - about 31,000 (ceiling 62,000)
     - 56,612, 52,925 without buffers (N_LANES = 1); sign-off's count of the same netlist 56,579
     - route-2, release-1 (size)
   * - standard-cell area, final
     - -
     - 1,042,164 um2 (release-1); 859,886 um2 without tree buffers (74,487), repair buffers (105,740) and antenna diodes (2,052) in eco-4, whose area is the same
     - release-1, eco-4 (``scripts/cell_area.py``)
   * - utilization (cells and banks over the core, keep-out included)
     - 53 %
     - 49.8 % at placement, 53.0 % final (1,042,164 um2 of cells and 1,200,819 um2 of banks on 4,228,452 um2)
     - route-2, release-1 (``scripts/check_floorplan.py``)
   * - core and die
     - square; die area at most 7,952,400 um2
     - core 2,056 um, die 2,819 um (7,946,761 um2); 53 % of the final cells and banks gives a core of 2,057 um and, with the same pad ring, a die of 2,820 um
     - release-1 (goals)
   * - setup, slow corner
     - no negative slack
     - func +0.394 ns, shift +4.513 ns
     - release-1 (shift: signoff-8; release-1's slack check passes all 36 items)
   * - hold, fast corner
     - no negative slack
     - func +0.053 ns, shift +0.053 ns; slow corner +0.158 ns in both
     - release-1 (func), signoff-8
   * - clocks: clock-pin slew, port skew
     - 150 ps; 2 % / 300 ps
     - all 19 items pass (release-1); worst clock slew 112.5 ps (signoff-8)
     - release-1, signoff-8
   * - slew and capacitance
     - Liberty limits
     - met at every pin and corner but the MISO pad: 10.25 pF at the slow corner (10.24 typical and fast) against the 10 pF end of its tables
     - release-1
   * - crossings
     - every crossing listed and of its scheme
     - 6 of 6 pass
     - release-1
   * - power at the slow corner, workload run
     - -
     - 71.7 mW (release-1); internal 36.6, switching 35.0, leakage 0.09; clock network 25.7, pads 23.8 (signoff-8)
     - release-1, signoff-8
   * - IR drop per rail
     - 3 %
     - 0.636 % VDD (6.87 mV), 0.644 % VSS (6.95 mV); release-1 passes
     - signoff-8, release-1
   * - routing
     - no overflow, no router violation
     - 0 overflow at global route; 0 router and 0 antenna violations after the ECO; 3.68 m of signal wire
     - release-1
   * - DRC, LVS and antenna by the kit's decks
     - clean
     - DRC: no marker in the main, density and well decks (Activ 40.98 %, GatPoly 18.02 %, every window in range); the extra decks are left out as at a release, and pass with no marker in a run of their own on eco-5 (signoff-8); LVS 26 of 26; antenna pass
     - release-1
   * - scan chains
     - 8, balanced within 1 %, shift on the final netlist
     - 8 chains of 831 cells; all shift in 831 cycles on the final routed netlist with typical-corner delays (``scripts/scan_flush.sh``)
     - release-1 (``make signoff``)
   * - output bus, unequal board loads
     - no negative slack
     - out_clk at 10 pF and data at 1 pF: hold +7.443 ns fast, +6.640 ns slow; data at 10 pF: setup +7.151 ns slow (``flow/report_output_bus.tcl``)
     - release-1's extraction (``make signoff``)
   * - control outputs known after reset (four-state)
     - 0 or 1
     - every control output from reset cycle 1 on RTL and final netlist; scan outputs once the chains are loaded
     - release-1 (``make signoff``), ``make test``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 26 checks passed and the lock check, not applicable in the clone's folder, passed in a run of its own: the MISO pad's load and one ``tool:`` row in ``signoff/pending``
     - release-1 (as signoff-10, signoff-8, signoff-9, rebuild-1)

Worst slack of each bank's read path at the slow corner, and hold at the
macro's inputs at the fast corner, in ns, from release-1's extraction:

.. list-table::
   :header-rows: 1

   * - bank
     - request to macro
     - A_CLK to D4
     - D4 to X5
     - hold at macro (fast)
   * - 0
     - +5.270
     - +0.894
     - +4.387
     - +0.109
   * - 1
     - +5.733
     - +1.004
     - +4.364
     - +0.138
   * - 2
     - +4.868
     - +0.873
     - +4.266
     - +0.149
   * - 3
     - +5.509
     - +0.873
     - +4.016
     - +0.137
   * - 4
     - +4.493
     - +0.628
     - +4.429
     - +0.096
   * - 5
     - +5.688
     - +0.820
     - +4.181
     - +0.088
   * - 6
     - +5.296
     - +0.624
     - +4.104
     - +0.077
   * - 7
     - +5.426
     - +1.022
     - +4.013
     - +0.059

Not run
-------

The kit's extra DRC decks were not run on this GDS (``extra_rules = false``
in the configuration, as at every recorded sign-off; they were run on eco-5,
run record signoff-8, with no marker). The lock check compared nothing in the
run itself, for the reason given above, and was run on its own instead.
