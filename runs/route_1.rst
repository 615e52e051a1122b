route-1: detailed route, GDS with seal ring and fill
====================================================

Runs: ``make route final`` (stages ``route-6f246bb1`` and ``final-46eba3a3``)
on ``global_route-e34448c5`` (see global-route-1), at commit ``67b2b27``,
6 threads. The route stage took 55 min from
the clock tree on, the final stage 8 min.

Detailed route
--------------

The router reached no violations in its ninth round, 25 minutes in::

   [INFO DRT-0199]   Number of violations = 19910.
   [INFO DRT-0199]   Number of violations = 5498.
   ...
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4214881 um.
   Total number of vias = 468341.

Antenna repair then found 47 violating nets (71 diodes), and after the router's
rerun 4 (13 diodes), then none; each rerun took 6 to 9 minutes and ended with
no violations. 405,816 filler cells (``sg13g2_fill_1`` and ``_2``) were placed.
``make final`` wrote ``6_final.odb`` and the GDS, the kit's seal ring at the die
outline (0, 0 to 2,819, 2,819 um) and its metal fill without Activ.

Timing
------

``make flow-timing STAGE=routed``, extracted with the platform's rules, one
corner a session. Correction, found while reading signoff-1: the report called
``extract_parasitics`` but never loaded the result into the timer (that takes
``write_spef`` and ``read_spef``), so the figures below are placement
estimates. Read again with the extraction loaded (slow corner, commit
``7e6f5aa``), the same database gives setup -1.778 ns, total -13.065 ns, and
1,180 slew misses; the worst D4 output net is 2.85 mm long and carries
0.58 pF, against 0.19 pF estimated. The figures as first reported::

   corner slow, extracted parasitics, routed.odb
   setup: worst 1.090 ns at u_core/u_bank_array/g_bank[1].u_bank/read_data[60]$_DFF_PN0_/D,
          total negative 0.000 ns, 0 endpoints below zero
   hold: worst -0.424 ns at u_core/u_bank_array/g_bank[3].u_bank/u_sram/u_macro/A_DIN[31],
          total negative -26.022 ns, 241 endpoints below zero
   corner fast, extracted parasitics, routed.odb
   setup: worst 3.487 ns at u_core/u_adc_if/capture_data[10]$_DFF_N_/D, 0 endpoints below zero
   hold: worst -0.193 ns at u_core/u_bank_array/g_bank[5].u_bank/b2_wdata[8]$_DFFE_PN0P_/SCD,
          total negative -8.859 ns, 236 endpoints below zero

=========================  ===============  ===============
figure                     after the tree   routed
                           (placement)      (extracted)
=========================  ===============  ===============
setup, slow                +0.492           +1.090 (estimate)
hold, slow                 +0.035           -0.424
hold, fast                 +0.029           -0.193
=========================  ===============  ===============

The worst hold path, at the slow corner::

   1.703 ^ g_bank[3].u_bank/b2_wdata[31]$_DFFE_PN0P_/CLK
   2.330 ^ g_bank[3].u_bank/u_sram/u_macro/A_DIN[31]     data arrival
   1.835 ^ g_bank[3].u_bank/u_sram/u_macro/A_CLK         (net clknet_6_45_0, above D4's leaf)
   1.025   library hold time
  -0.424   slack

The bank's hold time is larger than the path from B2, so the check rests on
the skew between B2's leaf and the net that A_CLK joined, which the placement
estimate put within reach of the 0.03 ns margin. Hold was repaired only then,
so the routed misses stand. The next run repairs hold on global-route
parasitics in the global-route stage and joins A_CLK ahead of both its B2 and
its D4 registers.

Hold repair on the routed database
----------------------------------

A hold repair on ``5_2_route.odb`` was tried by hand (ORFS ``make run``, both
corners, extracted with the platform's rules, the clk_core to out_clk_int hold
paths held out as after the tree). ``repair_timing -hold`` took 272 endpoints
from -0.424 ns to +0.030 ns for 0.1 % of area, legalization moved cells by at
most 26.5 um, and the wires of the 1,756 nets whose pins changed or moved were
removed. The incremental global route passed with a few overflows, but the
detailed router stopped on the remaining wires at the banks' pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(413.76, 1760.64) end=(413.9, 1761.61),
      layer Metal2 on net u_core/u_bank_array/g_bank\[2\].u_bank/u_sram/net22779

Those short diagonal pieces join off-track bank pins; a second try has to
remove the wires of every net on a bank pin as well. The routed database and
the GDS are therefore the ones without this repair.

Not checked
-----------

Sign-off (started on this database, not finished when this was written), DRC
and LVS by the kit's decks, Activ fill, power and IR drop, the shift mode.

Picture: ``runs/routed.png``, written by ``flow/layout_image.py`` at 640 pixels
from a DEF of ``6_final.odb``. The filler cells cover the core; the keep-out
square at the south-west corner holds no cell and no wire.
