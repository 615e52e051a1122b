metal-5: the lock-lost patch on release-5's final database
==========================================================

Run: ``make eco-final eco-timing ECO_BASE_CHIP=<release-5's build/chip>``,
then ``make eco-signoff ECO_BASE_CHIP=... ECO_SIGNOFF_ARGS=--record``, in a
clean clone of ``main`` at ``10fd658`` (``/work/metal5``) with an empty
build folder. The base is release-5's final database (commit ``750bdcf``,
whose RTL equals this clone's); the patch is ``eco/lock_lost.patch``, which
``scripts/eco_source.py`` applied exactly. The change from metal-4 is in
the spare mapping (``scripts/eco_map.py``): a base net is reused, and a
reset copy or tie net taken, only with room for another load, and a plan
that leaves a net above the kit's fan-out limit of 8 is made again with that
net set aside. The ECO stages ran beside release-5's sign-off command, the
sign-off of the patched chip after release-5's own checks.

The first start of this run stopped in ``eco-apply``: its proof builds the
module change without the mapping's list of set-aside nets (``KeyError:
'full_nets'``). Commit ``10fd658`` gives that list a default, and the run
was started again from ``eco-source``. The first start's script also went
on to ``make eco-signoff`` once release-5's checks ended, at the same time
as the second start's; the second found the sign-off folder in use and
stopped (``SIGNOFF ERROR: another run is using ...``), and the first one's
sign-off, on the second start's final database, is the one recorded here.

Stages
------

==============  ===========  ====================================================
stage           time         result
==============  ===========  ====================================================
eco-source      2 s          patch applied exactly (interface, regfile, bench)
eco-synth       1 min 27 s   the patched copy's synthesis
eco-map         1 min 4 s    4 changed points in ``regfile``; cone of 47 cells
                             cut to 10 by reusing base nets (13 cuts); two
                             plans, below
eco-apply       32 s         54 pins rewired on 20 instances (18 spares), 15 new
                             nets, 44 changed and 2 released nets, 31 old routes
                             removed; no instance created, removed, moved or
                             resized; 208 points equal over 8,192 vectors and
                             proved by Yosys
eco-route       3 min 59 s   46 nets routed in one pass (2 of them released),
                             0 router and 0 antenna violations; 69,690 held
                             nets compared, 0 different; 5,421 um of wire added
                             (Metal2 1,631, Metal3 2,596, Metal4 1,195) and 488
                             vias
eco-final       25 min 37 s  wire-order check, final report, GDS, seal ring and
                             fill
eco-timing      7 min 4 s    six sessions, below
==============  ===========  ====================================================

The mapping's two plans (``map.log``)::

   eco_map: regfile$duckweed_chip.u_core.u_regfile: 4 changed points, cone 47 cells to registers and ports, 10 after reusing base nets (13 cuts)
   eco_map: attempt 1: u_core/u_regfile/net20701 would drive 9 loads (limit 8)
   eco_map: attempt 2: every net that the plan loads stays within 8 loads

The register-file net that metal-4 took to 10 loads (``_839_``, called
``_405_`` in the mapping's netlist) is no longer taken as a cut, since it
already drove 8 pins; the cone is cut at another net of the same function,
and is two cells larger than metal-4's (10 against 8). The first plan gave
both new flops the reset copy ``net20701`` (7 loads); the second gives them
another copy. On release-4's database the rule was tried in three steps
before this run (``make eco-map`` in metal-4's clone). With only the reused
nets set aside, the map stopped with ``u_core/u_regfile/net20701 stay over
the fan-out limit with no other source``, since the reset copy was still
chosen by distance alone. With reset copies set aside as well it needed five
plans, because each next-nearest copy already drove 8 loads. With every base
net taken only while it drives fewer than 8, as committed, it needed two.

Spares taken, by group and master: group 65 (the control units' group
beside the register file): ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, two
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, ``sg13g2_nand3_1``, two
``sg13g2_sdfrbpq_1`` and its ``sg13g2_slgcp_1``; group 69: two
``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``; group 70:
``sg13g2_a21oi_1``, ``sg13g2_inv_1``; group 17: ``sg13g2_o21ai_1``;
group 18: ``sg13g2_a21oi_1``. Pin access: 31 candidates tested, 14
rejected, 17 taken (none beyond 200 um); the same two held regfile nets as
in metal-4 (``_032_`` and ``_127_``) were released over the outputs of
``spare_65_aoi21_0`` and ``spare_70_aoi21_0``.

Timing of the patched chip
--------------------------

``make eco-timing``: the whole chip in both modes at the three corners, one
session each, on OpenROAD's extraction of the patched database at the
nominal capacitance (sign-off scales it by 1.12 and 0.88):

=====  ======================  ======================  ======================
mode   slow (setup / hold)     typical                 fast
=====  ======================  ======================  ======================
func   +0.605 / +0.204 ns      +2.659 / +0.136 ns      +3.056 / +0.056 ns
shift  +4.416 / +0.204 ns      +4.232 / +0.136 ns      +4.121 / +0.056 ns
=====  ======================  ======================  ======================

The same six sessions, run again by hand on this database with the report
script of commit ``903bb0a``, which scales the extraction to sign-off's
1.12 and 0.88 at the slow and fast corners, read the sign-off's figures
(below) to the picosecond:

=====  ======================  ======================  ======================
mode   slow (setup / hold)     typical                 fast
=====  ======================  ======================  ======================
func   +0.195 / +0.236 ns      +2.659 / +0.136 ns      +3.102 / +0.059 ns
shift  +4.451 / +0.236 ns      +4.232 / +0.136 ns      +4.102 / +0.059 ns
=====  ======================  ======================  ======================

Sign-off
--------

``signoff run signoff/duckweed_chip_metal.toml -D eco=lock_lost -D
base=<release-5's build/chip> --record``::

   PASS  lock (2 of 2), design (14 of 14), size, structure (7 of 7), equiv (6 of 6),
         bench (17 of 17), crossings (6 of 6), placement, parasitics
         (3 of 3), slack (36 of 36), corners (12 of 12), frozen (6 of 6),
         antenna, exceptions, clocks (19 of 19), sdc (22 of 22), coverage,
         constrained (19 of 19), gatesim (24 of 24), power (5 of 5),
         rtl (6 of 6), grid (11 of 11), macros (7 of 7), ir (2 of 2),
         mutants, drc (3 of 3), lvs (26 of 26), goals (3 of 3)
   OPEN  electrical   13 of 19 items passed (the MISO pad alone in each of
         the six capacitance items, the pending rows)
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool: row)
   SIGNOFF OPEN duckweed_chip_metal (not signed off): 28 passed; open:
         routing, electrical

Its console log lost its first lines when the second start's sign-off
truncated the shared log file, so the lines above for lock and design come
from its ``report.json``. It ran from 06:33:28 to 07:22:01 UTC (48 min 33 s)
and wrote the
configuration's rows of ``runs/signoff.csv``: setup +0.195 ns and hold
+0.059 ns, the base's paths; power 58.04 mW; 4 cells more after synthesis
(57,192); 3,873,199 um of wire in the sign-off's count. The frozen check
reports 0 changes to base layers, ports, pins, pin order, outline and clock
tree. Every fan-out item passes. Coverage is 99.21 % of lines and 98.46 %
of branches, and the mutant run caught 27 of 30 and 20 of 20 control
mutants, with this clone's bench, which runs the case ``startup_spread``.
``scripts/pending_scope.py`` then passed: the capacitance items under the
three MISO rows hold that pin alone.

The patched chip thus passes every check that the base passes, and is open
on the same two pending rows.

Not done: the frozen check seen to fail on a moved spare was not repeated
here (metal-2 showed it). ``make eco-timing`` itself was not run again
with the scaled report, since the stage keys of the patch have changed with
later commits; the hand run above used this run's final database.
