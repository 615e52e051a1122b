release-9: the detector's two-bin step and the ring change, from synthesis
==========================================================================

Run: ``make route``, then ``make signoff SIGNOFF_ARGS=--record``, at 12
threads for every flow stage, in a clean clone of ``main``
(``/work/release9``, build folder ``/var/cache/duckweed/release9/build``,
empty at the start). It builds from synthesis the detector whose tracking
update keeps a slot's counts over a held arrival's two-bin step
(``1ad58bd``) with the core rings 6 um apart and 8 um off the core
(``5b03c37``). Synthesis to detailed route ran at ``1ad58bd``; the later
stages ran at the commits named below, each after ``git pull`` in the same
clone, so that only the stages whose inputs changed ran again.

Stages to the detailed route
----------------------------

============  ===========  ======================================================
stage         end (UTC)    result
============  ===========  ======================================================
synthesis     15:11:27     started 15:10:21
floorplan     15:11:42     core 2,056.32 um, die 2,819 um, as release-7
global        15:15:59
placement
placement     15:17:00
clock tree    15:19:10     before repair setup -1.469 ns, hold -2.844 ns;
                           shift-mode hold -0.100 to +0.100 ns; out_clk hold
                           -0.121 to +0.105 ns
global route  16:24:20     repair: setup -1.714 to -0.965 ns after its reroute,
                           which needed 100 congestion iterations (GRT-0116
                           after 30); shift-mode hold -0.892 to -0.345 ns;
                           split session: 217 long nets split, 0 overflow
detailed      16:56:05     0 violations, 4,186,625 um of wire
route
============  ===========  ======================================================

First ECO and final stage (``9092f4d``, final at ``5a49e19``)
-------------------------------------------------------------

The ECO stage ran its five rounds from 16:56:19 to 18:00:11 with
``flow/eco.tcl`` of ``64bdded`` (no incremental global route during the
repair, the changed nets routed after it with no layer reserve, a fifth
round in scan shift mode):

=====  ========  ==============================================================
round  end       result
=====  ========  ==============================================================
1      17:29:42  2 clock pins, 138 long nets split; before repair setup
                 -2.085 ns, hold -2.071 ns (all three corners at once, the
                 divided clock's false misses included); 27 + 17 cells
                 resized, 8 buffers, 19 hold cells; 389 nets global-routed
                 with 0 overflows (21 s) and detail-routed to 0 violations;
                 16 antenna diodes
2      17:38:11  1 long net; 1 setup endpoint, 2 hold cells; 8 nets rerouted
3      17:46:36  no repair; 0 nets
4      17:53:47  no repair; 0 nets
5      18:00:11  shift mode: fast-corner hold +0.054 ns before repair, no
                 repair; 0 nets
=====  ========  ==============================================================

The final stage then stopped in its wire-order check. The first stop
(18:05, ``9092f4d``) was the reorder step not finding the bus bit
``u_core/req_wdata[11]`` by the timer's name (FLW-0103); ``5a49e19`` finds
it by its escaped database name. The second stop (18:37) was the check
itself: the same 11 nets still partially annotated (FLW-0102). Two of the
11 nets' cells had been resized in place by the first round
(``u_core/place20302`` and ``u_core/u_bank_array/place23225``, sg13g2_buf_1
to sg13g2_buf_2), and their input pins lay off the old wires: without the
router's incremental mode, a net was rerouted only when its pins or its
cells' places changed. ``dd7cb2b`` adds the cell's master to the net
signature, so that the nets of a cell resized in place are routed again; the
ECO stage runs again from the routed database.

Second ECO, final stage and sign-off (``dd7cb2b``)
--------------------------------------------------

The ECO stage ran again from the routed database, 18:54:17 to 19:45:37:

=====  ========  ==============================================================
round  end       result
=====  ========  ==============================================================
1      19:17:44  2 clock pins, 138 long nets split; before repair setup
                 -2.085 ns, hold -2.071 ns (all three corners at once, the
                 divided clock's false misses included); 27 + 17 cells
                 resized, 8 buffers, 19 hold cells; 434 nets global-routed
                 with 0 overflows and detail-routed to 0 violations; 19
                 antenna diodes
2      19:23:40  1 long net; 1 cell resized, 2 hold cells; 8 nets rerouted,
                 0 violations
3      19:31:05  no setup or hold miss; 0 nets
4      19:38:12  no setup or hold miss; 0 nets
5      19:45:37  scan shift mode: fast-corner hold +0.054 ns before repair,
                 no miss; 0 nets
=====  ========  ==============================================================

The 45 nets more than in the first pass are those of cells resized in
place. The final stage's wire-order check then found 0 partially annotated
nets.

The final stage (wire order, report, GDS, seal ring and both fills) ended
at 20:05; the sign-off command started then. ``make chip-image`` drew
``runs/chip_release_9.png`` from the final database.

Sign-off (``signoff run signoff/duckweed_chip.toml -j 12 --record``, at
``dd7cb2b``), as read from the run's log at 20:43, before the DRC and LVS
checks had ended:

* 24 checks passed: lock, design, size, structure, equivalence, bench (17
  items), crossings (6), parasitics, slack (36 of 36: setup and hold in both
  modes at every corner), corners, antenna, placement, coverage, grid,
  clocks (19), constraints (22), exceptions, macros, constrained, power,
  gate-level simulation (24), RTL, IR drop and mutants; frozen and rebuilt
  are N/A (nothing frozen, no rebuilt view);
* open, both on the pending list: electrical (13 of 19; the MISO pad's load,
  10.25 pF at the slow corner against 10 pF, at each corner) and routing (5
  of 6; the ``tool:`` row, tried again: the check counts the 51 signal bond
  pads' own TopMetal2 pins as nets above TopMetal1, as before);
* the project's TM2.bR deck, which the DRC check runs first as an own deck
  on the final GDS, wrote a report with 0 items
  (``drc/own0.lyrdb``);
* mutants: 5 survivors listed. Survivor 14 is new with this RTL:
  ``slot_near`` stuck at 1 in ``!slot_near`` of the two-bin step's slot
  choice (``rtl/detector_delays.sv``, line 153). With ``N_LANES = 1`` the
  one slot's one-bin and two-bin conditions exclude each other (distance 1
  against 2), so the term never decides and no input can tell the mutant
  apart: an equivalent mutant of this configuration, found by reasoning and
  not proved by a tool. The others (11, 21, 31 and control mutant 91) are
  release-7's.

The DRC check then passed, 4 of 4 items, at 2,347 s: the kit's main,
density and well decks and the project's TM2.bR deck (0 items).

Lock-lost patch on this database (run metal-9)
----------------------------------------------

``make eco-final eco-timing ECO_BASE_CHIP=<release-9's build/chip>`` in a
clean clone at ``dd7cb2b`` (``/work/metal9``, build folder
``/var/cache/duckweed/metal9/build``), 20:05:13 to 20:44:12:
``eco/lock_lost.patch`` mapped onto 18 spares (3 ``sg13g2_a21oi_1``, 5
``sg13g2_inv_1``, ``sg13g2_mux2_1``, 3 ``sg13g2_nand2_1``,
``sg13g2_nand3_1``, 2 ``sg13g2_o21ai_1``, 2 ``sg13g2_sdfrbpq_1`` and
``sg13g2_slgcp_1``), every net that the plan loads within 8 loads; 54 pins
rewired on 20 instances, 15 new nets, 43 changed nets and 1 held net
released over spare pins (``u_core/reg_addr[5]``), no instance created,
removed, moved or resized; 208 points of the register file proved equal to
the patched netlist by SAT; 0 router and 0 antenna violations, 69,932 held
nets compared with the router's view and 0 different. ``make eco-timing``
on its extraction, in ns:

=====  =====================  =====================  =====================
mode   slow (setup / hold)    typical                fast
=====  =====================  =====================  =====================
func   +0.179 / +0.152        +2.512 / +0.111        +2.962 / +0.054
shift  +4.407 / +0.152        +4.205 / +0.111        +4.085 / +0.054
=====  =====================  =====================  =====================

Its metal-only sign-off (``make eco-signoff``) was to start after release-9's
sign-off and had not run.

Verdict and own checks
----------------------

LVS passed, 26 of 26 items, at 2,610 s, and goals 3 of 3 (the die within
the outline's). The verdict: SIGNOFF OPEN, 27 passed, open routing and
electrical (the two pending rows); ``runs/signoff.csv`` was written by this
run. The project's checks after it, as far as they had run when read at
20:52:

* pending scope: **FAIL**. The shift mode's slow-corner capacitance item
  lists a second pin under the MISO row: ``scan_out_gate_2/X`` at 306.7 fF
  against 300 fF, a miss of the design that the pending row would hide;
* floorplan on the final database: **FAIL** on utilization, 53.59 %
  (1,065,312 um2 of cells and 1,200,819 um2 of banks on 4,228,452 um2)
  against 52.5 to 53.5 %;
* spare coverage: PASS.

Not run at the cut-off
----------------------

The scan flush with routed delays, the output bus and the four-state run of
the final netlist (still running when read), ``make handoff`` and metal-9's
metal-only sign-off were not finished when this record was committed; no
result of them is recorded.
