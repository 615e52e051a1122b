route-2: the frozen RTL through routing, with repair after global route
=======================================================================

Run: ``make final`` from synthesis, RTL of commit ``f736f7b`` (the crossbar
without its dead write and return paths), flow of commit ``2905989``, 6
threads. Picture: ``runs/routed_2.png`` (``flow/layout_image.py``, 640 pixels,
from a DEF of ``6_final.odb``).

What changed since route-1, and why
-----------------------------------

Reading signoff-1 showed that route-1's own routed timing had never loaded its
extraction (``extract_parasitics`` without ``write_spef``/``read_spef``), so
its +1.090 ns was a placement estimate. With the extraction loaded the same
database reads -1.778 ns and 1,180 slew misses. The cause was wire length:
beside the banks, nets longer than 200 um were routed at 1.39 times their
half-perimeter, and the worst D4 output net ran 2.85 mm for a half-perimeter
of 1.11 mm (0.58 pF, against 0.19 pF estimated), all driven by
``sg13g2_sdfrbpq_1`` and ``sg13g2_buf_1``. One constant net (a NAND3 with a
tied input and 68 loads, from the lane's unused write port) could not be
repaired at all. The fixes:

* RTL (``f736f7b``): write paths for the two writers and return paths for the
  readers only; bank_array alone lost 1,270 mapped cells and 154 flip-flops.
* ``flow/global_route_repair.tcl``: slew, capacitance, fanout, setup and hold
  repaired against the global routes, then antenna repair.
* ``flow/post_cts.tcl``: a clock buffer of its own for each bank, and the SPI
  root buffer (16 pins) split in two.
* ``flow/shift_hold.tcl``: hold repair in scan shift mode.

Stages
------

======================  ==============  ========================================
stage                   time (6 thr.)   result
======================  ==============  ========================================
synthesis               48 s            56,612 cells, 52,925 without buffers,
                                        6,674 flip-flops
floorplan               9 s             core 2,056 um, die 2,819 um (pads)
global placement        3 min 32 s
resize, detailed place  49 s            utilization 0.498, 8 chains of 831
clock tree and repair   1 min 16 s      1,204 hold endpoints, 591 delay cells
shift-mode hold         about 1 min     -0.331 to +0.100 ns, 388 delay cells
global route, repair    7 min 19 s      0 overflow; 105 slew and 84
                                        capacitance misses repaired (200
                                        buffers), setup -0.677 to +0.009 ns,
                                        65 hold endpoints (69 cells), 125 nets
                                        with jumpers and 83 diodes
detailed route          56 min          0 violations, antenna clean after
                                        five rounds; 3.74 m of wire, 454,016
                                        vias
final report            3 min 44 s
======================  ==============  ========================================

``scripts/check_floorplan.py`` on ``placed.odb``::

   pass utilization: 0.498 (906369 um2 of cells and 1200819 um2 of banks on 4228452 um2)
   pass keep-out: 0 objects inside []
   pass routing layers: signals up to TopMetal1 (planned TopMetal1), 0 signal nets above it
   pass scan chains: 8 chains of [831, 831, 831, 831, 831, 831, 831, 831] cells, 6648 of 6648 scan cells
   FLOORPLAN PASS

Bank clocks against their D4 registers after the tree (``make flow-clocks
STAGE=cts``, slow corner, placement estimate): A_CLK lies between -0.134 and
+0.134 ns of the mean D4 arrival in every bank. clk_core's latency spans
2.40 to 3.65 ns over its registers (1.25 ns of skew): the registers behind the
clock gates of the search, dechirp, detector and lanes come last, and hold
repair pays for it with about 2,000 delay cells.

Timing of ``6_final.odb`` with the extraction loaded (``make flow-timing
STAGE=6_final``, one corner a session)::

   corner slow, extracted parasitics, 6_final.odb
   setup: worst 0.277 ns at u_core/u_bank_array/s1_wdata[6]$_DFFE_PN0P_/D, 0 endpoints below zero
   hold: worst -0.055 ns at u_core/u_bank_array/g_bank[7].u_bank/u_sram/u_macro/A_DIN[62], 3 endpoints below zero
   corner fast, extracted parasitics, 6_final.odb
   setup: worst 3.237 ns at u_core/u_out_if/out_data[3]$_DFF_PN0_/SCD, 0 endpoints below zero
   hold: worst -0.000 ns at u_core/u_bank_array/g_bank[6].u_bank/u_sram/u_macro/A_DIN[63], 1 endpoints below zero

==========================  ===================  ===================
figure                      route-1              route-2
==========================  ===================  ===================
setup, slow (extracted)     -1.778 ns            +0.277 ns
hold, slow                  -0.424 ns            -0.055 ns
hold, fast                  -0.193 ns            -0.000 ns
slew misses, slow           1,180                see signoff-2
signal wire                 4.21 m               3.74 m
==========================  ===================  ===================

The sign-off of this database is recorded in signoff-2; the ECO that followed
it in route-2's ECO record below.

ECO and the final database
--------------------------

``make eco`` (commit ``594a186``, then two rounds from commit ``8566517``) and
``make final``. Round 1 buffered 7 register clock pins (up to 354 ps at the
typical corner) and test_mode's pad output, repaired 74 slew, 58 capacitance
and 9 fanout misses and 20 hold endpoints, and rerouted 3,274 nets; round 2,
on round 1's extraction, buffered one more clock pin, repaired 30 slew, 44
capacitance and 8 fanout misses and rerouted 2,521 nets. Both ended with 0
router and 0 antenna violations, in about 35 minutes together. The final stage
then joined the three front-end placeholder pads to their bond pads
(``flow/bond_nets.tcl``).

Timing of the final database with the flow's own extraction, slow corner
(``flow/report_placement.tcl`` with the SPEF of ``make flow-timing
STAGE=6_final``)::

   setup: worst slack 0.768 ns, total negative slack 0.000 ns
   hold (flow-timing): worst 0.136 ns at g_bank[7] A_DIN[58], 0 endpoints below zero

Worst read path of each bank at the slow corner (ns):

====  ==============  =============
bank  A_CLK to D4     D4 to X5
====  ==============  =============
0     +0.895          +4.694
1     +1.005          +4.363
2     +0.872          +4.543
3     +0.912          +4.438
4     +0.896          +4.498
5     +0.828          +4.377
6     +0.891          +4.024
7     +1.039          +4.324
====  ==============  =============

Cells of ``6_final.odb``: standard-cell area 1,033,978 um2 without fillers,
of which tree buffers 31,268, repair and hold buffers 87,097 and antenna
diodes 1,138 um2 (914,476 um2 without them). The hand-off views were written
from it by ``make handoff`` in 152 s.
