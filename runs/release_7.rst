release-7: the third RTL change, within the die-area goal
=========================================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` (``/work/release7``, build folder
``/var/cache/duckweed/release7/build``, empty at the start). It builds from
synthesis the detector that picks and holds arrivals at bins 240 and 241
(``e79032d``, with ``8bf2051``'s textual rewrite of one array write for
Icarus Verilog), the floorplan sized within the die-area goal and the tie
cells shared at global placement (``b91850e``).

Starts
------

The run was first started at ``dac2f92`` and stopped by hand in the
global-route stage, 11 minutes in, when the four-state run of the RTL was
found not to compile on that commit (``8bf2051``). The second start, at
``8bf2051``, built every stage and signed off at ``03342b5`` (the pending
list without the die-area row; the commits between hold documents only).
Its sign-off ended SIGNOFF OPEN with 27 checks passing, but
``scripts/pending_scope.py`` failed ``make signoff``: the slow corner's
capacitance item listed a second pin beside the MISO pad::

   capacitance/func/slow_1p08V_125C fail 2 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04),
     u_core/u_bank_array/g_bank[4].u_bank/read_data[49]$_DFF_PN0_/Q 329.8 fF (at most 300)

At the ECO's second round this read-data register's net had 240.0 fF of wire
at the slow corner (``eco2_slow.spef``), just under the measure's bar, so it
was not split; the round then routed 127 nets beside it, and the sign-off's
extraction read 287.9 fF of wire and 329.8 fF with the pins. Commit
``12b1a4a`` adds a third confined round, which measures the second round's
routes, and keys the ECO stage on ``flow/flow.mk``, where the rounds are
written. ``make signoff`` was run again in the same clone at ``12b1a4a``;
only the ECO and final stages ran again, and the sign-off below is that run's.

Stages
------

The second start, from synthesis, with an empty build folder; the ECO stage
and the final stage then ran again at ``12b1a4a`` (three rounds) and at
``6dfaf33`` (the fourth round, below):

===============================  =============  ==================================
stage                            time           end (UTC)
===============================  =============  ==================================
synthesis                        53 s           16:30:23
floorplan                        11 s           16:30:34
global placement                 3 min 29 s     16:34:03
resize and detailed placement    41 s           16:34:44
clock tree and repair            1 min 53 s     16:36:37
global route and its sessions    31 min 29 s    17:08:06
detailed route                   25 min 11 s    17:33:17
ECO, two confined rounds         44 min 39 s    18:17:56
final stage                      13 min 34 s    18:31:30
ECO, three confined rounds       62 min 30 s    20:06:10
final stage                      15 min 11 s    20:21:21
ECO, fourth round (below)        about 6 min    20:39:53
final stage                      16 min 35 s    20:56:28
===============================  =============  ==================================

From synthesis to the first final database the flow took 2 h 2 min, against
release-6's 3 h 8 min: no route needed the second pass of 100 congestion
iterations, and the global-route stage took 31 against 62 minutes. With the
three-round ECO the flow takes about 2 h 20 min, and with four about
2 h 26 min.

The smaller core (2,056.32 against 2,064 um) holds fewer cells: global
placement shared the tie cells of 2,517 of 3,406 tied pins::

   core 2056.32 x 2056.32 um (544 rows, 4284 sites), keep-out 695.52 um, die 2819 um (outline at most 2820 um), planned utilization 0.5345
   global_place: 2517 of 3406 tie cells removed, their pins moved to a shared tie cell

The cell area after the clock tree was 1,009,153 um2 (release-6 1,024,162
um2, ``scripts/utilization.py`` on ``cts.odb``).

The tree and global-route stages::

   post_cts: before repair, setup -2.485 ns, hold -2.754 ns
   [INFO RSZ-0032] Inserted 1501 hold buffers.
   shift_hold: cts, after repair, setup 3.913 ns, hold 0.100 ns
   out_clk_hold: fast corner, clk_core into out_clk_int, hold 0.111 ns after repair
   Total          3803659        544048           14.30%             0 /  0 /  0
   global_route_repair: before repair, setup -2.804 ns, hold -2.190 ns
   Total          3803659        579322           15.23%             0 /  0 /  0
   global_route_repair: after repair, setup -0.167 ns, hold -2.195 ns
   shift_hold: global_route, after repair, setup 4.221 ns, hold 0.100 ns
   Total          3803659        586270           15.41%             0 /  0 /  0
   global_route_split: 266 long nets split by a buffer

Every route ended with 0 overflow at the first pass. The detailed route
ended with 0 violations and 4,250,875 um of wire.

The ECO rounds at ``6dfaf33`` (``5_4_eco1.log`` to ``5_4_eco4.log`` and their
measure sessions; the three-corner session's setup and hold figures include the
false misses from clk_core into out_clk_int that the repair sets aside and
the sign-off, one corner a session, finds met)::

   eco: 197 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 511 nets to route again
   eco: 59 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 127 nets to route again
   eco: 27 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 59 nets to route again
   eco: 0 long nets split by a buffer
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
       0* | ... |   -0.074 | ... | u_core/u_bank_array/g_bank\[7\].u_bank/b2_wdata\[...
    final | ... |    0.195 | ... | u_core/u_search/u_butterfly/pair_high_im\[16\]...
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 0 nets to route again

The first round listed 197 drivers against release-6's 126: the smaller
core's corridors and spine give the crossbar's nets longer detours round
the banks. Each round's detailed route ended with 0 violations.

The fourth round was not run by ``make``: its commands were taken from
``make -n signoff`` at ``6dfaf33`` (the round and the stage's stamp) and run
on the third round's database (``eco3.odb``, the second start's ``eco.odb``),
since the rounds before it repeat exactly at 12 threads (at ``12b1a4a`` the
first two rounds gave the drivers, nets and slacks of the two-round stage at
``8bf2051``, line for line); ``make signoff`` then ran the final stage and
the sign-off. A clean
``make signoff`` at ``6dfaf33`` runs the four rounds in one stage.

Sign-off
--------

The sign-off command (``signoff run signoff/duckweed_chip.toml -j 12
--record``) at ``6dfaf33``, 23 minutes::

   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the two pending rows: the MISO pad's load at every
corner and mode (10.25 pF at the slow corner, 10.24 pF typical and fast,
against 10 pF), alone in each item, and the ``tool:`` routing row (the same
51 bond-pad ports on TopMetal2, tried again with signoff 1.6d). The goals
pass, the die area among them::

   goals die_area_um2 pass 7.9468e+06 (at most 7.9524e+06)

Every other check passed, among them slack (36 of 36: setup func +0.195 ns
and shift +4.414 ns at the slow corner, hold +0.070 ns in both modes at the
fast corner), clocks (19 of 19; clk_core port skew 0.333 ns against 0.5 ns,
worst clock-pin slew 109.4 ps), DRC (no marker), LVS (26 of 26), parasitics
(0 of 69,436 nets partially annotated), antenna, IR drop (0.473 %), power
(58.50 mW) and the bench on RTL and both netlists. Mutants: 27 of 30 and 19
of 20 in control caught; the survivors are the three of release-6 and
control mutant 91 (verification plan, section "Results").

The project's checks in ``make signoff``, about 11 minutes, all passed::

   PENDING SCOPE PASS: 3 pin rows, 6 items under them
   pass utilization: 0.5342 in 0.525 to 0.535 (1057830 um2 of cells and 1200819 um2 of banks on 4228452 um2)
   pass scan chains: 8 chains of [876, 876, 876, 876, 876, 876, 876, 877] cells, 7009 of 7009 scan cells, 0 inverting links
   FLOORPLAN PASS
   SPARE COVERAGE PASS
   SCAN FLUSH PASS
   OUTPUT BUS PASS
   func: FOURSTATE PASS
   shift: FOURSTATE PASS

Figures
-------

From the sign-off report, ``scripts/cell_area.py``, ``make bank-timing`` and
``make flow-clocks`` on the sign-off's extraction (release-6's in brackets):

==========================================  ============================  ============================
figure                                      release-7                     release-6
==========================================  ============================  ============================
core, die                                   2,056.32 um, 2,819 um         2,064.00 um, 2,826 um
die area (goal at most 7,952,400 um2)       7,946,761 um2                 7,986,276 um2
standard cells, area                        70,624, 1,057,830 um2         72,719, 1,070,037 um2
logic tie cells after global placement      889                           3,406
repair buffers and delay cells              125,796 um2                   123,062 um2
utilization                                 53.42 %                       53.31 %
signal wire                                 4,043,874 um                  4,060,463 um
setup func, slow                            +0.195 ns                     +0.142 ns
hold func and shift, fast                   +0.070, +0.070 ns             +0.063, +0.041 ns
power, clock network                        58.50 mW, 12.59 mW            57.86 mW, 11.93 mW
IR drop                                     0.473 %                       0.482 %
worst A_CLK to D4 (bank)                    +0.731 ns (4)                 +0.678 ns (5)
worst request to macro (bank)               +3.720 ns (4)                 +4.291 ns (7)
worst D4 to X5 (bank)                       +3.070 ns (0)                 +3.077 ns (0)
worst hold at a macro input, fast (bank)    +0.070 ns (7)                 +0.063 ns (7)
A_CLK minus D4 mean, slow                   -0.122 to +0.051 ns           -0.092 to +0.160 ns
==========================================  ============================  ============================

The sign-off after two ECO rounds read setup +0.156 ns and 53.41 %, with
the read-data register over its capacitance limit; the one after three
rounds, stopped by hand once its slack check had failed, read the
-0.074 ns path above.

``make handoff`` then built all 12 files (GDS, LEF, netlist and its power
version, Liberty and SPEF for three corners, SDC for both modes).

Not run: the kit's extra DRC decks (as at every release); the lock-lost
patch on this database is run metal-7.

Not judged by this sign-off: the kit's recommended rule TM2.bR, which the
kit's deck does not find between two wide TopMetal2 lines. This layout's
floorplan (commit ``70c1bbd``, the same power grid) gives 3 markers of it
with the project's deck (run topmetal2-1): both gaps of the core ring, whose
10 um lines stand 4 um apart, and the topmost strap, 4.52 um from the inner
ring. The final GDS of this run was not checked for it.
