outline-1: the core sized from a full run's cell area
=====================================================

Aim: a core that puts the final database at the requirement's 53 %
utilization (cells and banks over the core, keep-out included, as
``scripts/utilization.py`` counts it), now that the clock tree and the repair
at global route use less area than release-1's, and the outline that the
next release run starts from, shown at placement and global route.

How the outline is set
----------------------

``scripts/core_side.py`` used to size the core from the synthesized netlist
times a fixed 1.20 for the tree and repair, and to round the side up to
30.24 um, the least common multiple of the row (3.78 um) and the site
(0.48 um). One such step moves utilization by about 1.6 points, so the
script could not aim at 53.0 +/- 0.5 %; for release 1.0 it gave 2,056.32 um,
and the final database came to 53.05 % (1,042,164 um2 of cells).

It now takes the growth from the scan netlist to the final cell area from a
full run, recorded in ``flow/cell_area.toml``, and steps the height by whole
rows and the width by whole sites, kept within half a site of the height.
With release-1's own figures it returns release-1's outline exactly (same
``floorplan.env``). The run recorded is trial-2 (run record closure-3): the
tree of tree-1, the repair at global route against the ECO's bars, and one
confined ECO round, 998,905 um2 of cells, a growth of 1.1928 over the scan
netlist's 837,411 um2. The script's steps round the target::

   core 2029.92 x 2029.86 um: utilization 0.5339
   core 2033.76 x 2033.64 um: utilization 0.5319
   core 2037.60 x 2037.42 um: utilization 0.5299  <
   core 2040.96 x 2041.20 um: utilization 0.5280
   core 2044.80 x 2044.98 um: utilization 0.5261

=====================  ===============================  ===============================
figure                 release-1                        outline-1
=====================  ===============================  ===============================
sized from             netlist x 1.20                   trial-2's final cells
core                   2,056.32 x 2,056.32 um           2,037.60 x 2,037.42 um
                       (544 rows, 4,284 sites)          (539 rows, 4,245 sites)
core area              4,228,452 um2                    4,151,447 um2
die                    2,819 x 2,819 um, 7,946,761 um2  2,800 x 2,800 um, 7,840,000 um2
keep-out               695.52 um square                 695.52 um square
planned utilization    52.2 %                           52.99 %
=====================  ===============================  ===============================

The keep-out stays a multiple of 30.24 um not less than a third of the core's
width, so it keeps its side. The pad ring, corridors, banks and grid follow
the new core by query; nothing else changed.

The run
-------

``make global_route`` at 12 threads in a clean worktree of commit
``df98038`` with release-1's synthesis, from 09:02 to 09:42 UTC on
2026-12-25, beside a trial's detailed route at 6 threads. Global placement
took 8 min 9 s, the clock tree stage 2 min 40 s for the tree, and global
route and repair 25 min 9 s.

At placement (``placed.odb``), ``scripts/check_floorplan.py``::

   pass utilization: 0.5076 in 0.400 to 0.540 (906436 um2 of cells and 1200819 um2 of banks on 4151447 um2)
   pass keep-out: 0 objects inside []
   pass pad count: west 19, east 19, north 19, south 19
   pass banks: 8 banks legal, columns flush with the core edges, R0 MX R0 MX, corridors and gap as planned
   pass scan chains: 8 chains of [831, 831, 831, 831, 831, 831, 831, 831] cells, 6648 of 6648 scan cells, 0 inverting links
   FLOORPLAN PASS

(the pad sides, keep-out stretch, band pads, clock pad, supplies and
routing layers passed as well).

.. image:: outline_1.png
   :width: 480

The picture is ``make flow-image IMAGE_DB=placed IMAGE_SIZE=800`` of that
database.

After the clock tree, on placement parasitics (``make flow-timing``, one
corner a session): setup +0.417 ns at the slow corner, hold +0.099 ns at
the fast corner, utilization 52.28 %; bank A_CLK minus the mean of its D4
registers at the slow corner -0.054 to +0.139 ns.

After global route and repair: the first global route had no overflow
(4,972,075 um, against 4,922,222 um in trial-2 on release-1's outline); the
reroutes' last congestion report lists 4 edges of one track each; setup
+0.303 ns after the repair on the calibrated estimate; 1,171 repair
buffers in 836 nets; utilization 52.93 % (996,536 um2 of cells). The
calibrated estimate puts 80 drivers above the ECO's bars (trial-2 on
release-1's outline: 68), which the ECO rounds take.

Not run
-------

No detailed route, ECO or sign-off on this outline: the release run is the
first full run of it, and its final floorplan check holds utilization to
53.0 +/- 0.5 %.
