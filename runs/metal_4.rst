metal-4: the lock-lost patch on release-4's final database
==========================================================

Run: ``make eco-final eco-timing ECO_BASE_CHIP=<release-4's build/chip>``,
then ``make eco-signoff ECO_BASE_CHIP=... ECO_SIGNOFF_ARGS=--record``, in a
clean clone of ``main`` at ``0e13822`` (``/work/metal4``) with an empty
build folder. The base is release-4's final database (commit ``f0456a2``,
whose RTL equals this clone's); the patch is ``eco/lock_lost.patch``, whose
interface hunks were made again on the current interface text and which
``scripts/eco_source.py`` applied exactly. The ECO stages ran beside
release-4's sign-off command and own checks, the sign-off of the patched
chip after them.

Stages
------

==============  ===========  ====================================================
stage           time         result
==============  ===========  ====================================================
eco-source      3 s          patch applied exactly (interface, regfile, bench)
eco-synth       1 min 28 s   the patched copy's synthesis
eco-map         54 s         4 changed points in ``regfile``; cone of 47 cells
                             cut to 8 by reusing base nets (13 cuts); pin access
                             below
eco-apply       31 s         50 pins rewired on 18 instances (16 spares), 13 new
                             nets, 43 changed and 2 released nets, 32 old routes
                             removed; no instance created, removed, moved or
                             resized; 208 points equal over 8,192 vectors and
                             proved by Yosys
eco-route       5 min 3 s    45 nets routed in one pass (2 of them released),
                             0 router and 0 antenna violations; 69,690 held
                             nets compared, 0 different; 5,103.89 um of wire
                             added (Metal2 1,608, Metal3 2,383, Metal4 790,
                             Metal5 323) and 495 vias
eco-final       25 min 54 s  wire-order check, final report, GDS, seal ring and
                             fill
eco-timing      6 min 46 s   six sessions, below
==============  ===========  ====================================================

Spares taken, by group and master: group 65 (the control units' group
beside the register file): ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, ``sg13g2_nand3_1``, two
``sg13g2_sdfrbpq_1`` and its ``sg13g2_slgcp_1``; group 69: ``sg13g2_inv_1``,
``sg13g2_nand2_1``, ``sg13g2_o21ai_1``; group 70: ``sg13g2_a21oi_1``,
``sg13g2_inv_1``; group 17: ``sg13g2_o21ai_1``; group 18:
``sg13g2_a21oi_1``. By master: 3 ``a21oi_1``, 3 ``inv_1``, 3 ``nand2_1``,
1 ``nand3_1``, 3 ``o21ai_1``, 2 ``sdfrbpq_1``, 1 ``slgcp_1``.

Pin access (``map/pin_access.tsv``): 67,483 held Metal1 and Metal2 shapes
round the groups and 1,826 clock-tree nets were read; 29 candidates tested,
14 rejected, 15 taken (none beyond the near distance of 200 um, 2 with nets
released). No free ``sg13g2_a21oi_1`` within 200 um of its place passed for
two of the gates, so two held regfile nets over spare outputs were released
and routed again (``released_nets.txt``)::

   u_core/u_regfile/_032_  covers the access points of spare_65_aoi21_0/Y
   u_core/u_regfile/_127_  covers the access points of spare_70_aoi21_0/Y

The rejections name register-tree leaves (``clknet_leaf_89`` of the
detector's clock over ``spare_69_aoi21_0``) and regfile and detector nets
over the others.

Timing of the patched chip
--------------------------

``make eco-timing``: the whole chip in both modes at the three corners, one
session each, on OpenROAD's extraction of the patched database:

=====  ======================  ======================  ======================
mode   slow (setup / hold)     typical                 fast
=====  ======================  ======================  ======================
func   +0.237 / +0.205 ns      +2.651 / +0.131 ns      +3.051 / +0.055 ns
shift  +4.417 / +0.205 ns      +4.232 / +0.131 ns      +4.121 / +0.055 ns
=====  ======================  ======================  ======================

The slow corner's worst setup path is the base's: ``scan_en`` to bank 4's
B2 registers, which the sign-off reads at -0.238 ns (run record release-4).

Sign-off
--------

``signoff run signoff/duckweed_chip_metal.toml -D eco=lock_lost -D
base=<release-4's build/chip> --record``::

   PASS  lock (2 of 2), design (14 of 14), size, structure (7 of 7),
         equiv (6 of 6), bench (17 of 17), crossings (6 of 6), parasitics
         (3 of 3), corners (12 of 12), antenna, frozen (6 of 6), coverage,
         placement, grid (11 of 11), clocks (19 of 19), exceptions,
         sdc (22 of 22), macros (7 of 7), constrained (19 of 19),
         gatesim (24 of 24), power (5 of 5), rtl (6 of 6), ir (2 of 2),
         mutants, drc (3 of 3), lvs (26 of 26), goals (3 of 3)
   FAIL  electrical   7 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst
              u_core/u_regfile/_839_/Y 10 (at most 8),
              u_core/u_regfile/place20702/X 9 (at most 8)
         (the same at the other corners; in shift _839_ alone; the six
         capacitance items hold the MISO pad alone, under the pending rows)
   FAIL  slack        35 of 36 items passed (setup/func/slow_1p08V_125C:
         -0.23787 ns, the base's scan_en paths)
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool: row)
   SIGNOFF FAIL duckweed_chip_metal (not signed off): 27 passed; failed:
         slack, electrical; open: routing

It ran from 02:27:34 to 03:12:17 UTC (44 min 43 s) and wrote the
configuration's rows of ``runs/signoff.csv`` (power 58.03 mW, 4 cells more
after synthesis, about 2,850 um more wire in the sign-off's count: the new
routes less the 32 removed ones).
``scripts/pending_scope.py`` then passed: the capacitance items under the
three MISO rows hold that pin alone.

The frozen check passes: only wires and vias changed against the base, and
the clock tree, pad ring, ports and pins are the base's. The electrical
check fails on two fan-outs above the kit's limit of 8 that the patch made:
``u_core/u_regfile/_839_/Y`` drives 10 pins in both modes and
``u_core/u_regfile/place20702/X`` 9 in the functional mode. Both are base
nets that the mapping reused as cut points of the new logic's cones and
gave more loads; the mapping checks pin access but not the fan-out of the
nets it reuses. The slack check fails on the base's ``scan_en`` paths
alone.

Not done: the mapping's fan-out rule and a run after it; the frozen check
seen to fail on a moved spare was not repeated here (metal-2 showed it).
