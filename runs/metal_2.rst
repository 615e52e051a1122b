metal-2: the lock-lost patch on spares-2's final database, with the pin-access test
===================================================================================

Run: ``make eco-final eco-timing ECO_BASE_CHIP=<spares-2's build/chip>
ECO_THREADS=12`` in a clean clone of ``main`` at ``57af289``, with an empty
build folder, then ``make eco-signoff`` with ``--only frozen``. The base is
spares-2's final database (commits ``8d6eb89`` and ``3eda10f``), as in
metal-1; the patch is ``eco/lock_lost.patch``. From 08:53 UTC the release
run release-3 shared the machine (its synthesis and floorplan), beside this
run's fill, timing and frozen check.

Stages
------

==============  ===========  ====================================================
stage           time         result
==============  ===========  ====================================================
eco-source      2 s          patch applied exactly
eco-synth       1 min 21 s   the patched copy's synthesis
eco-map         57 s         4 changed points in ``regfile``; cones of 47 cells
                             cut to 8 by reusing base nets (13 cuts); 13 gates
                             and 2 flops; pin access below
eco-apply       29 s         50 pins rewired on 18 instances (16 spares), 13 new
                             nets, 39 changed and 2 released nets, 28 old routes
                             removed; no instance added, removed, moved or
                             resized; 208 points equal over 8,192 vectors and
                             proved by Yosys
eco-route       4 min 28 s   41 nets routed in one pass, 0 router violations
eco-final       25 min 35 s  wire-order check (2 nets of the base listed and
                             recorded again, 0 partial after), final report, GDS,
                             seal ring and fill
eco-timing      7 min 6 s    six sessions, below
frozen check    143 s        PASS, 6 of 6 items
==============  ===========  ====================================================

Pin access
----------

``scripts/eco_access.py`` read 68,006 held Metal1 and Metal2 shapes round
the groups and 2,083 clock-tree nets; the nearest neighbouring group lies
206 um away on average, and the near distance is 200 um. 25 candidates were
tested, 10 rejected and 15 taken (none beyond 200 um, 2 with nets
released). The rejections (``map/pin_access.tsv``):

=======================  ======================================================
spare                    why rejected
=======================  ======================================================
``spare_63_inv_1``       Y: 6 of 6 access points under
                         ``clknet_leaf_256_clk_core_p2c_regs`` (a register-tree
                         leaf; one of metal-1's shorts), twice
``spare_16_oai21_0``     Y: 4 of 6 under ``u_core/u_search/u_picker/first_step``
                         (the other short of metal-1)
``spare_63_oai21_0``     Y: 2 of 6 under ``u_core/u_regfile/_297_``, three times
``spare_63_aoi21_0``     Y: 2 of 7 under ``u_core/u_regfile/_221_``, three times
``spare_63_nand3_0``     Y: 3 of 8 under ``spare_63_low_2``, a tie net of its own
                         group
=======================  ======================================================

No AOI21 or OAI21 within 200 um of two of the new cells passed (each group
has one of each, and groups 11 and 56 gave theirs to other cells), so the
nearest near spares were taken and the two regfile nets over their outputs
released:

===========================  ===================================================
released net                 reason (``released_nets.txt``)
===========================  ===================================================
``u_core/u_regfile/_221_``   covers the access points of ``spare_63_aoi21_0/Y``
                             (AOI21 for a new cell); no free AOI21 within
                             200 um passes the access test
``u_core/u_regfile/_297_``   covers the access points of ``spare_63_oai21_0/Y``
                             (OAI21 for a new cell); no free OAI21 within
                             200 um passes the access test
===========================  ===================================================

Spares taken
------------

==========  ==========================================================
group       spares
==========  ==========================================================
63          two flops (``lock_lost``, ``lock_lost_enable``), the clock
            gate (enable tied high), 3 NAND2, 2 inverters (``inv_0``,
            ``inv_2``), 1 AOI21, 1 OAI21
11          1 AOI21, 1 NAND3, 1 OAI21
56          1 AOI21, 1 inverter, 1 OAI21
==========  ==========================================================

By master: ``sg13g2_a21oi_1`` 3, ``sg13g2_o21ai_1`` 3, ``sg13g2_nand2_1``
3, ``sg13g2_inv_1`` 3, ``sg13g2_nand3_1`` 1, ``sg13g2_sdfrbpq_1`` 2,
``sg13g2_slgcp_1`` 1. Against metal-1, group 16 is no longer used and group
11 gives the NAND3 that group 63's rejected one would have.

Route
-----

``flow/eco_route.tcl`` routed the 39 changed and 2 released nets on Metal2
to TopMetal1 in the scratch session with every other net held: 0 unrouted,
0 antenna violations on the global routes and after the detailed route, 0
router violations (metal-1: 4 Metal2 shorts). The 70,973 held nets agreed
with the router's view and, in the DEF compare of input and output, none
differed; blockages, components, non-default rules, pins, special nets and
vias were identical. Connectivity of 229 nets (the changed ones and those on
the same cells): 0 open.

===================  ==========
wire added           um
===================  ==========
Metal2               1,582.69
Metal3               1,958.22
Metal4               966.54
Metal5               128.64
total                4,636.10
===================  ==========

484 vias were added (Via1 179, Via2 243, Via3 54, Via4 8). The route step's
count of nets whose wiring differs from the base's: 41 (39 changed, 2
released, 0 other), and the sign-off's frozen check read
``nets_rerouted = 41``, 0 cells added, removed, resized or moved, and no
change in base layers, ports, pins, pin order, outline or clock tree. The
two base tie nets that the wire-order check recorded again are not counted:
their shapes are the same.

Timing
------

The whole patched chip, one session a mode and corner, on OpenROAD's
extraction (``make eco-timing``):

============  =====================  =====================
corner        func setup / hold      shift setup / hold
============  =====================  =====================
slow          +0.174 / +0.104 ns     +5.119 / +0.104 ns
typical       +2.929 / +0.114 ns     +4.683 / +0.108 ns
fast          +3.274 / +0.043 ns     +4.422 / +0.020 ns
============  =====================  =====================

The released nets' worst paths in func, base against patched (the same
sessions on each database):

=====================  ================  ================  ================  ================
net                    slow setup        slow hold         fast setup        fast hold
=====================  ================  ================  ================  ================
``_221_``              4.936 / 4.918     0.841 / 0.847     6.879 / 6.872     0.316 / 0.319
``_297_``              4.141 / 4.120     1.356 / 1.370     6.552 / 6.544     0.534 / 0.539
=====================  ================  ================  ================  ================

The frozen check seen to fail: a copy of the patched database with one
spare, ``spare_00_nand2_0``, moved by 4.8 um (ten sites) and nothing else
changed, checked against the same base (``--only frozen``): ``FAIL frozen
5 of 6 items passed``, ``base_layers: 2 changes: spare_00_nand2_0
(sg13g2_nand2_1 gone from 1210.56 472.5 R0), spare_00_nand2_0
(sg13g2_nand2_1 new at 1215.36 472.5 R0)``, exit status 1.

The route step's count seen to fail: ``scripts/eco_splice.py count`` on
the same base and routed database with ``lock_c2p`` left off the changed
list read "other nets: 1 lock_c2p" and stopped with exit status 1.

Not run: the metal-only sign-off's other checks (the base is a trial with
its own open rows, run record spares-2); the release run's base takes that
part.
