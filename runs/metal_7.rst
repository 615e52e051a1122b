metal-7: the lock-lost patch on release-7's final database
==========================================================

Run: ``make eco-final eco-timing ECO_BASE_CHIP=<release-7's build/chip>``,
then ``make eco-signoff ECO_BASE_CHIP=... ECO_SIGNOFF_ARGS=--record``, in a
clean clone of ``main`` (``/work/metal7``, build folder
``/var/cache/duckweed/metal7/build``). The base is release-7's final
database (ECO stage and sign-off at ``6dfaf33``, whose RTL equals this
clone's); the patch is ``eco/lock_lost.patch``, which ``scripts/eco_source.py``
applied exactly. The ECO stages ran from ``12b1a4a`` on the three-round
base first and were stopped with it; the stages below ran at ``6dfaf33`` on
the final base, beside release-7's sign-off, and the metal-only sign-off
after it. The patch's source and synthesis stages were kept from the first
start, since their keys hold the patch and the sources alone.

Stages
------

==============  ===========  ====================================================
stage           end (UTC)    result
==============  ===========  ====================================================
eco-map         20:57:23     4 changed points in ``regfile``; cone of 47 cells
                             cut to 10 by reusing base nets (13 cuts); one plan,
                             every net it loads within 8 loads
eco-apply       20:57:38     54 pins rewired on 20 instances (18 spares), 15 new
                             nets, 45 changed nets, 0 released nets, 30 old
                             routes removed; no instance created, removed, moved
                             or resized; 208 points equal over 8,192 vectors
                             and proved by SAT
eco-route       21:00:10     45 nets routed in one pass, 0 router and 0 antenna
                             violations; 69,406 held nets compared, 0 different;
                             6,191 um of wire on the changed nets
eco-final       21:14:31     wire-order check (0 partially annotated nets),
                             final report, GDS, seal ring and fill
eco-timing      21:19:00     six sessions, below
==============  ===========  ====================================================

Spares taken: group 17 (beside the register file), ``sg13g2_a21oi_1``,
two ``sg13g2_sdfrbpq_1`` and their ``sg13g2_slgcp_1``, three
``sg13g2_inv_1``, ``sg13g2_mux2_1``, two ``sg13g2_nand2_1`` and
``sg13g2_nand3_1``; group 16: ``sg13g2_o21ai_1``; group 22:
``sg13g2_o21ai_1``; group 65: ``sg13g2_a21oi_1`` and ``sg13g2_inv_1``;
group 69: ``sg13g2_a21oi_1``, ``sg13g2_inv_1`` and ``sg13g2_nand2_1``. Pin
access: 23 candidates tested, 6 rejected (their output's access points under
held register-file or clock-tree wires), 17 taken, 2 of them beyond the near
distance of 200 um (``spare_22_oai21_0`` at 255.2 um and
``spare_65_aoi21_0`` at 238.1 um); no held net released.

Timing of the patched chip
--------------------------

``make eco-timing``: the whole chip in both modes at the three corners, one
session each, on OpenROAD's extraction of the patched database scaled to
sign-off's 1.12 and 0.88 at the slow and fast corners:

=====  ======================  ======================  ======================
mode   slow (setup / hold)     typical                 fast
=====  ======================  ======================  ======================
func   +0.195 / +0.152 ns      +2.467 / +0.101 ns      +2.986 / +0.070 ns
shift  +4.414 / +0.152 ns      +4.211 / +0.101 ns      +4.091 / +0.070 ns
=====  ======================  ======================  ======================

These are the base's worst paths; the patch's own paths, in the register
file, lie above them.

Sign-off
--------

``signoff run signoff/duckweed_chip_metal.toml -D eco=lock_lost -D
base=<release-7's build/chip> -j 12 --record``, from about 21:31 to 22:00:41
UTC, after release-7's own sign-off had ended::

   PASS  lock (2 of 2), design (14 of 14), size, structure (7 of 7), equiv (6 of 6),
         bench (17 of 17), crossings (6 of 6), frozen (6 of 6), antenna,
         placement, parasitics (3 of 3), grid (11 of 11), slack (36 of 36),
         corners (12 of 12), macros (7 of 7), gatesim (24 of 24), coverage,
         power (5 of 5), clocks (19 of 19), sdc (22 of 22), exceptions,
         constrained (19 of 19), rtl (6 of 6), ir (2 of 2), mutants,
         drc (3 of 3), lvs (26 of 26), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed (the MISO pad alone in each of
         the six capacitance items, the pending rows)
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool: row)
   SIGNOFF OPEN duckweed_chip_metal (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record
   PENDING SCOPE PASS: 3 pin rows, 6 items under them

The frozen check reports 0 changes to base layers, ports, pins, pin order,
outline and clock tree, 0 cells added, removed, resized or moved, and 45
nets rerouted. The configuration's rows of ``runs/signoff.csv`` give setup
+0.195 ns and hold +0.070 ns (the base's paths), power 58.52 mW, 58,637 cells
after synthesis (6 more than the base, and two more registers) and
4,048,371 um of wire in the sign-off's count. Coverage is 98.07 % of lines
and 97.60 % of branches, and the mutant run caught 27 of 30 and 19 of 20
control mutants. The die-area goal passes as in the base.

The patched chip thus passes every check that the base passes, and is open
on the same two pending rows.

Not done: the frozen check seen to fail on a moved spare was not repeated
here (metal-2 showed it).

Not judged by this sign-off: the kit's recommended rule TM2.bR. The base
layout's power grid breaks it three times (run record release-7, run
topmetal2-1), and the change leaves TopMetal2 as it is. The metal-only
configuration now runs the project's TM2.bR deck, so a sign-off of this
layout with it would fail the DRC check.
