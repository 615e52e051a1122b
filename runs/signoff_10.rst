rebuild-2 to its final database, and signoff-10
===============================================

rebuild-2 (run record rebuild-2) had built every stage from an empty build
folder at commit ``92754e6`` and stopped in the third ECO round's detailed
route. This run took the same build folder on to the final database and ran
the whole sign-off on it, so that the documents' figures come from one final
database and sign-off's own extraction.

Run
---

Commit ``042e9f6`` keeps a stamp for each ECO round under the ECO stage's
key, so that a run stopped inside the ECO starts again at the round it was
in. Its stage keys up to the detailed route are rebuild-2's (``synth``
``8e156b568614a656`` to ``route`` ``fd062c9ebfd3e4ba``), and the ECO stage's
inputs (``flow/eco.tcl``, ``flow/sdc/func.sdc``) and the recipe are those of
``92754e6``, so the ECO key is the same (``bec2868e3865d7b5``). The stamps of
rounds 1 and 2 were written by hand for the ``eco1.odb`` and ``eco2.odb``
that rebuild-2 had made under that key; this is the only step of the run not
made by ``make``. Then, on 6 threads for the flow and 12 checks at once for
the sign-off command::

   make signoff SIGNOFF_ARGS=--record

ran the third ECO round, the final stage, the sign-off command, the floorplan
check, the scan flush, the output-bus report and the four-state simulation
of the final netlist. ``make handoff`` and the reports below ran beside the
sign-off command. The machine also ran a 6-thread global-route experiment
(closure-2) from 15:42 UTC on, so the times after that are not those of a
run alone.

========================  =========  ======================================
stage                     time       result
========================  =========  ======================================
ECO round 3 (confined)    39 min     49 long nets split, 6 buffers in 16
                                     nets, 7 cells resized, 5 hold
                                     buffers, 67,943 cells held in place;
                                     as rebuild-1 and eco-4
final stage               33 min     report 8 min, GDS 28 s, seal ring
                                     20 s, the kit's metal fill 9 min, own
                                     fill 15 min
sign-off command          54 min     3,218 s to the last check (drc)
floorplan check           1 min      FLOORPLAN PASS
scan flush                20 min     SCAN FLUSH PASS: 8 chains of 831
                                     cells, each 831 cycles, typical
                                     corner with the routed delays
output bus                2 min      OUTPUT BUS PASS, margins below
four-state, netlist       162 s      FOURSTATE PASS in both modes
``make handoff``          6 min      12 files, sizes below
========================  =========  ======================================

The third round read, before its repair (``eco3_measure.log``)::

   eco: 49 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: 49 long nets split by a buffer
   eco: before repair, setup 0.245 ns, hold -1.548 ns

Sign-off
--------

signoff-10: ``signoff run signoff/duckweed_chip.toml -j 12 --record``, both
modes, all three corners, signoff 1.6d. The tool's lines, shortened::

   PASS  lock, design, size, structure, equiv (6 of 6), bench (17 of 17),
         crossings (6 of 6), parasitics, slack (36 of 36), corners (12 of 12),
         placement, antenna, coverage, grid (11 of 11), clocks (19 of 19),
         exceptions, sdc (22 of 22), macros, constrained (19 of 19),
         gatesim (24 of 24), power, rtl, mutants, ir, lvs (26 of 26),
         drc (3 of 3), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed: capacitance, both modes, every
                      corner, u_pad_spi_miso/pad 1.025e+04 fF slow,
                      1.024e+04 fF typical and fast (at most 1e+04)
   OPEN  routing      5 of 6 items passed: top_layer, 51 nets above TopMetal1
                      (the bond pads' TopMetal2 port shapes)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing, electrical

Both open checks fail only on the items of ``signoff/pending``. The
``tool:`` row of the routing top layer was tried again with this run and
fails as before; its routed signal wire on TopMetal2 is 0 um, and
``scripts/check_floorplan.py`` ("routing layers") finds 0 signal nets above
TopMetal1. ``runs/signoff.csv`` was rewritten by the run with values equal to
signoff-8's, so the file is unchanged.

=====================================  =====================================
figure                                 signoff-10 (equal to signoff-8)
=====================================  =====================================
setup slack, slow corner               func +0.394 ns
hold slack, fast corner                +0.053 ns
timed endpoints                        39,981, of which 13,750 under 21
                                       exceptions
power, workload at the slow corner     71.715 mW
standard-cell area                     1,042,164 um2
signal wire                            3,675,600 um
die and core                           7,946,761 um2 (2,819 um side, at
                                       most 7,952,400 um2), core 4,228,452
                                       um2
utilization (cells and banks)          53.0 %
DRC                                    3 of 3, no marker; 973 Pad.fR markers
                                       where a bond pad meets its I/O cell,
                                       not counted; the extra decks not run
LVS                                    26 of 26
=====================================  =====================================

Reports on the final database
-----------------------------

With signoff-10's parasitics (``build/signoff/duckweed_chip/parasitics``),
one corner a session:

* ``make bank-timing CORNER=slow`` and ``CORNER=fast``: the table of the bank
  timing and latency note. Worst per part: request to macro +4.493 ns
  (bank 4), A_CLK to D4 +0.624 ns (bank 6), D4 to X5 +4.013 ns (bank 7),
  hold at a macro input +0.059 ns at the fast corner (bank 7).
* ``make flow-clocks STAGE=6_final`` at both corners: the table of the
  integration notes, section "Clock insertion delay and skew". Banks 4 and 6
  have their A_CLK 0.230 and 0.211 ns after their D4 registers' mean at the
  slow corner, against the specification's 0.2 ns.
* ``make chip-image``: the picture now kept as ``runs/chip_release_1.png``,
  which the release run (release-1) drew again, equal byte for byte.

Output bus with unequal board loads (``flow/report_output_bus.tcl`` from
``make signoff``, signoff-10's parasitics, one corner and load case a
session), the worst data pin of each case::

   case slow corner, out_clk 10 pF, data 1 pF: setup +10.480 ns, hold +6.640 ns
   case slow corner, out_clk 1 pF, data 10 pF: setup +7.151 ns, hold +9.791 ns
   case fast corner, out_clk 10 pF, data 1 pF: setup +10.456 ns, hold +7.443 ns
   case fast corner, out_clk 1 pF, data 10 pF: setup +8.903 ns, hold +8.907 ns
   OUTPUT BUS PASS

The case of the design review's output-bus row (``out_clk`` at 10 pF, the
data at 1 pF, hold at the fast corner) leaves +7.443 ns. On the same
database ``make output-bus-same-edge`` (the data launched on ``out_clk``'s own
edge) ends ``OUTPUT BUS FAIL`` with hold -1.067 ns at the fast corner and
-1.870 ns at the slow one, as it must.

Four-state simulation of the final netlist (``scripts/fourstate.py netlist``,
every register and memory starting unknown, ``rst_n`` low from 1 to 141 ns):
in the functional mode ``out_clk``, ``out_valid``, ``out_sop``, ``irq``,
``lock``, ``spi_miso`` and its pad enable are known from reset cycle 1; in
scan shift every ``scan_out`` is known from cycle 372 to 828 of the first
831 shift cycles, as each chain's unknown contents leave it.

Hand-off views
--------------

``make handoff`` (377 s), from ``6_final.odb`` and ``6_final.gds``:

==============================  ==============
file                            size (bytes)
==============================  ==============
``duckweed_chip.gds``           169,379,270
``duckweed_chip.lef``           10,003
``duckweed_chip_slow.lib``      35,039
``duckweed_chip_typ.lib``       35,036
``duckweed_chip_fast.lib``      35,038
``duckweed_chip.v``             16,663,280
``duckweed_chip_pwr.v``         18,709,210
``duckweed_chip_slow.spef``     77,024,679
``duckweed_chip_typ.spef``      77,039,308
``duckweed_chip_fast.spef``     77,067,201
``duckweed_chip_func.sdc``      15,296
``duckweed_chip_shift.sdc``     10,674
==============================  ==============

Not run
-------

The kit's extra DRC decks were not run on this GDS (they were run on eco-5,
run record signoff-8). This database was not made by one ``make signoff``
from an empty build folder in one go: its stages up to the second ECO round
come from rebuild-2's run of ``92754e6``, so it is not the release run.
