closure-3: long nets held at their cause, the estimate calibrated
===================================================================

Aim: as closure-1 and closure-2 (section "Aim" of their records), fewer long
nets for the ECO after the detailed route, by a change at the cause in the
global-route stage. This run finds the cause on release-1's databases and
screens candidate fixes at global route. No detailed route was run.

Cause, from release-1's databases
---------------------------------

Report: ``flow/report_net_estimate.tcl`` (one table per database, slow
corner) and ``scripts/net_estimate_ratio.py``. The estimate is release-1's
``global_route.odb`` with ``estimate_parasitics -global_routing`` and the
platform's ``setRC.tcl``; the extraction is ``eco1.spef`` on its
``routed.odb``. Each net's ratio of extracted to estimated wire capacitance
is split into three factors whose product it is: detour (routed length over
global-route length), layers (the estimate's capacitance per um on the routed
layer mix over that on the global route's mix) and model (extraction over the
estimate's layer model on the routed wires). The driver-pin test of the
ECO's bars (240 fF, 1.9 ns) on the extraction gives the first ECO round's 229
drivers exactly.

=============================  ======  ======  ======  ======
229 listed drivers' nets       median  p10     p90     worst
=============================  ======  ======  ======  ======
total capacitance ratio        1.47    1.07    1.95    2.37
detour                         0.955   0.885   0.979   1.036
layers                         0.995   0.974   1.004   1.018
model                          1.54    1.07    2.01    2.44
driver slew ratio              1.49    1.11    1.94    2.34
coupling share of extraction   0.60    0.45    0.73    0.80
=============================  ======  ======  ======  ======

* The detailed routes are 4.5 % shorter than the global routes in the
  median and at most 3.6 % longer; they keep the guides' layers. Neither
  detours nor layer assignment make the factor.
* The model does. Fitted per layer over the 3,464 routed signal nets longer
  than 200 um (least squares of extracted wire capacitance on length by
  layer), the extraction gives per um, against ``setRC.tcl``:

  =========  ==========  ==========  ========================
  layer      extraction  setRC.tcl   extraction, 229 listed
  =========  ==========  ==========  ========================
  Metal2     0.139 fF    0.169 fF    0.159 fF
  Metal3     0.167       0.183       0.181
  Metal4     0.176       0.166       0.200
  Metal5     0.193       0.086       0.201
  TopMetal1  0.103       (none)      0.135
  =========  ==========  ==========  ========================

  The listed nets run 47 % of their length on Metal5 (153,778 of
  329,631 um), where the estimate takes less than half the extraction.
* Placement: the listed nets' farthest load lies 900 um from the driver in
  the median (1,242 um at the 90th percentile) and their global routes are
  1.64 times their half-perimeter, round the banks. The estimate already
  sees that length, so it is why these nets are long, not why the estimate
  reads them low.
* The repair's limits: 100 of the 229 drivers are cells whose library limit
  is 600 fF to 4.8 pF (53 sg13g2_buf_2, 32 sg13g2_buf_8, 9 sg13g2_sdfrbpq_2
  and others), which the repair held to 80 % of that limit, not to 240 fF.
  All 100 were listed by capacitance alone: driver slew at most 1.82 ns
  (median 0.82 ns), and none reaches 80 % of its own library limit even at
  1.12 times the extraction.

First reason each listed driver passed the repair at global route:

==  ======  ===========================================================
    nets    reason
==  ======  ===========================================================
a   5       estimate above the repair's own limits
b   45      cell's limit: estimate above the ECO's bars, below the cell's
            library limit less 20 %
c   139     layer capacitance: estimate below the bars, calibrated
            estimate (table above, fit over 200 um) above them
d   39      spread: calibrated estimate within 20 % below the bars
e   1       spread: calibrated estimate more than 20 % below the bars
==  ======  ===========================================================

Unlisted nets: in a random sample of 1,688 signal nets (seed 1, nets with
both a global and a routed length) the extraction is 0.81 times the estimate
in the median (p90 0.97): short nets' global routes count whole gcells
(detour factor 0.60). In the 1,088 unlisted nets above 100 fF or 1.0 ns
extracted the ratio is 1.23 (p90 1.79), the model factor 1.26.

With the calibrated layer RC the ratio on the 229 listed nets is 1.07 in
the median (p90 1.25, worst 1.54), on the 1,088 unlisted nets near the bars
1.05 (p90 1.19), and on the random sample 0.86. On release-1's global routes
the calibrated estimate puts 238 drivers above the ECO's bars, 184 of them
among the 229 (the platform's values: 67, 50 of the 229); at the bars less
20 % (192 fF, 1.52 ns) 423 drivers.

Fix
---

In ``flow/global_route_repair.tcl`` (the stage's hook; ``flow/config.mk``
unchanged, so every stage up to the clock tree keeps its key):

* ``flow/layer_rc.tcl``: the fitted capacitance per layer above, sourced
  before the repair's first estimate; resistance as in ``setRC.tcl``, and for
  TopMetal1 the LEF's 0.021 ohm per square at 1.64 um.
* ``set_max_capacitance 0.240`` and ``set_max_transition 1.9`` on the design
  before ``repair_design``: the ECO's bars for every driver, with the
  repair's margins on top. The stage's SDC keeps them; the ECO and sign-off
  read ``flow/sdc/func.sdc``.
* ``-allow_congestion`` on the repair's incremental reroutes, as on the
  first route (run record closure-2, section "Why closure-1 stopped").

Candidates
----------

* closure-3a: the fix, margins of 20 % (192 fF,
  1.52 ns).
* closure-3b: margins of 10 % (216 fF, 1.71 ns).
* closure-3c: closure-3a with a second
  ``repair_design`` after the first one's reroute, on the new nets' own
  routes.

Runs
----

``make cts`` at 4 threads (4 min 31 s; the tree step 3 min 19 s) gave ``cts.odb`` with
release-1's SHA-1 (``b2be065e82b6``) under the same stamp
(``cts-1c0c3a45d7fdd225``); the other candidates' build folders took a copy
of it. ``make global_route`` with ``NUM_CORES`` on the ORFS line: closure-3a
at 3 threads while closure-3b ran at 2, then closure-3c at 3. The machine
ran other OpenROAD runs (6 and 3 threads) at the same time; load
average 6 to 10. The first global route equals release-1's in every
candidate (4,970,044 um, no overflow); before the repair, setup
-0.289 ns and hold -1.772 ns on the calibrated estimate (release-1, platform
values: -0.677 and -1.856 ns).

Measure at global route: ``flow/report_net_estimate.tcl`` with the
calibrated layer RC on each ``global_route.odb``, then
``scripts/screen_long_nets.py`` (drivers above the ECO's bars, and above
them divided by 1.07 and 1.25); cells added against ``cts.odb`` by
``flow/report_cells.tcl`` and ``scripts/new_cells.py``; overflow from the
last congestion report that the stage's reroutes wrote.

===============================  =================  =================  =================  ==============
figure at global route           release-1          closure-3a         closure-3b         closure-3c
===============================  =================  =================  =================  ==============
drivers above 240 fF or 1.9 ns   238 (the ECO       85                 89                 not measured
(calibrated estimate)            listed 229)
above 224 fF or 1.78 ns (/1.07)  287                116                125                -
above 192 fF or 1.52 ns (/1.25)  423                191                280                -
of the 85 / 89: cells with a     -                  4                  4                  -
300 fF library limit
repair_design                    200 buffers in     735 in 523 nets,   575 in 433 nets,   735, then 176
                                 162 nets, 18       186 resized        145 resized        in 188 nets
                                 resized
buffers and delay cells added    303, 5,770 um2     824, 16,348 um2    663, 13,795 um2    -
antenna diodes added             83                 118                105                107
setup / hold after repair (ns)   +0.009 / -1.857    +0.100 / -1.773    +0.100 / -1.773    hold left at
                                                                                          -0.446
last congestion report           1 edge, 1 track    1 edge, 1 track    3 edges, 1 track   3 edges, 1
                                                    (C2 spine end)     each (2 at C2      track each (C2
                                                                       spine end)         spine end),
                                                                                          GRT-0115 twice
stage time                       12 min 14 s at 12  27 min 34 s at 3   31 min 48 s at 2   29 min 41 s at
                                 threads            threads            threads            3, failed
repair hook                      346 s              875 s              807 s              -
===============================  =================  =================  =================  ==============

Pin access took 635 s (closure-3a), 899 s (closure-3b) and 512 s
(closure-3c) against release-1's 191 s at 12 threads. Hold is the worst as
the repair prints it, the divided clock's false paths included (see
``flow/post_cts.tcl``). No reroute of closure-3a or closure-3b ended with
GRT-0115; their congestion reports are those of the reroute after the
timing repair.

Of closure-3a's 85 drivers, 74 are sg13g2_buf_8 (73 of them the repair's
own buffers on long wires, 240 to 340 fF at about 0.2 ns); closure-3b's 89
hold 81. Their library limit is 2.4 pF: they are above the ECO's bars
because the ECO holds every driver to 240 fF. In both, 4 drivers are cells
with a 300 fF limit.

closure-3c ran a second ``repair_design`` after the first one's reroute. It
found 184 capacitance misses on the rerouted nets, but its reroutes ended
with congestion at corridor C2's spine end, the hold repair stopped at
-0.446 ns (RSZ-0064, ``read_data[50]`` of bank 4, scan-data pin), and the
hook's last ``estimate_parasitics -global_routing`` stopped the stage with
EST-0005 (no global routes) after the antenna repair. Its cause was not
looked for; the candidate is dropped.

Further candidates, with the tree of tree-1
-------------------------------------------

closure-3a and closure-3b kept most of their remaining drivers on the
repair's own long-wire buffers. The repair judges each net that it makes on
its Steiner tree, and the incremental reroute then takes it round the banks
at about 1.6 times that length. Three further candidates went at that, each
from the clock tree of tree-1 (``cts-37aafa50``, copied into each build
folder) and with the calibrated layer RC:

* closure-3d: closure-3a with 40 % in reserve (144 fF, 1.14 ns), which
  leaves room for that detour.
* closure-3e: closure-3d with ``repair_design -max_wire_length 600``, so that
  the repair's buffers on long wires drive at most 600 um of Steiner length
  (about 1,000 um routed, 200 fF).
* closure-3f: closure-3d, then after the repair's reroute every driver above
  192 fF or 1.52 ns on its global route split by a buffer, as the ECO splits
  a long net (``flow/split_long_nets.tcl``).

At global route, with ``scripts/screen_long_nets.py`` on the calibrated
estimate (closure-3a again with tree-1's tree for comparison):

===================================  ===============  ===============  ===============  ===============
figure at global route               closure-3a       closure-3d       closure-3e       closure-3f
===================================  ===============  ===============  ===============  ===============
repair_design                        -                1,378 buffers    1,663 buffers    as closure-3d,
                                                      in 880 nets      in 987 nets      then 101 nets
                                                                                        split
drivers above 240 fF or 1.9 ns       91 (82 buf_8)    68 (55 buf_8)    not measured     not measured
above 192 fF or 1.52 ns              189              101              -                -
setup after the repair               -                +0.269 ns        -                -
stage                                16 min, 7 thr.   23 min, 7 thr.   stopped after    stopped with
                                                                       66 min           EST-0104
===================================  ===============  ===============  ===============  ===============

closure-3e's incremental reroutes ended with congestion at corridor C2's
spine end (GRT-0115 twice), and the reroute after its antenna repair was
still running 30 minutes later with one clock net's rule dropped to make
room; it was stopped as not converging. closure-3f's split edits the
database after the session has estimated parasitics, and the timing repair
that follows stopped with ``EST-0104 inconsistent parasitics state``; the
same split through the resizer's ``insert_buffer -location`` crashed
(floating point exception in ``insertBufferPostProcess``) in a short test on
closure-3d's global routes. Neither was taken further.

Trial detailed route: trial-2
-----------------------------

closure-3d was routed (``make route``) and measured by the ECO's own first
two sessions (extraction at the typical corner, measure at the slow corner),
at 7 threads with one other run beside it:

=====================================  ==================  ==================
figure                                 release-1           trial-2
                                                           (closure-3d)
=====================================  ==================  ==================
global route and repair                12 min 13 s, 12     23 min 6 s, 7
                                       threads             threads
detailed route                         71 min 37 s         49 min 54 s
router violations, wire                0, 3,737,553 um     0, 3,774,213 um
ECO measure: long-net drivers          229                 59
ECO clock pins above 120 ps, typical   7 registers         3 clock gates
ECO pad outputs above 1.0 ns           1 (test_mode)       1 (test_mode)
=====================================  ==================  ==================

Of the 59 drivers, 47 are the repair's long-wire buffers (``wire*``,
sg13g2_buf_8), 3 its capacitance buffers and 9 other cells, among
them three of the banks' read-data registers. The three clock pins are the
CLK inputs of the lane, dechirp and search clock gates, fed over 400 to
480 um from one buffer of clk_core's upper tree once tree-1 moved the gates
to their registers; the clock tree now gives each gate a buffer of its own
(implementation notes, section "Clock tree").

One confined ECO round (``ECO_CONFINED=1``) on trial-2's route took 28
minutes at 7 threads: 59 long nets split, 3 clock-pin buffers and 1 pad
buffer, 20 hold buffers, 173 nets rerouted, 67,686 cells and 998,905 um2 of
cells (``scripts/utilization.py``; routed database 997,448 um2). That area is
the one from which the core is sized for release 1.1 (``flow/cell_area.toml``).

Trial detailed route: trial-5
-----------------------------

closure-3g takes closure-3f's split out of the repair's session: a session
of its own after the global-route stage (``flow/global_route_split.tcl``)
reads the repaired chip, routes it again in full, lists every driver above
192 fF or 1.52 ns on the calibrated estimate and splits each through the
database, with no resizer command after it, so the parasitic state that
stopped closure-3f does not arise. Tried on trial-2's global-route database
(branch ``closure-flow-3``), at 6 threads beside outline-1:

* the fresh global route ended with 2 tracks of overflow (one edge), 127
  nets were split, and the incremental reroute ended once with congestion
  (GRT-0115);
* the detailed route was clean after its first pass, but then found 110
  antenna violations (trial-2: 28), since the split session repaired none,
  and took four more passes to clear them: 1 h 56 min in all (trial-2:
  50 min at 7 threads), 3,805,255 um of wire;
* the ECO's measure on its extraction listed **45 drivers** above 240 fF or
  1.9 ns (17 of the repair's long-wire buffers, 16 of the split buffers
  themselves, 3 capacitance buffers, 9 others), 3 clock pins (the clock
  gates, which the tree now buffers) and 1 pad output.

Result
------

The aim was one confined ECO round of at most 50 drivers above 240 fF or
1.9 ns on a trial's extraction. closure-3d alone (trial-2) gave 59 against
release-1's 229; closure-3g (trial-5) gave 45, which meets it. The flow
therefore takes closure-3d's repair at global route (calibrated layer RC,
the ECO's bars with 40 % in reserve), closure-3g's split session with an
antenna repair added after its reroute (not yet run: trial-5 had none,
hence its long detailed route), and one confined ECO round in place of
three. No ECO round was run on trial-5, and the combined flow runs first in
the release run. What limited closure-3d is the repair's own new nets,
judged on their Steiner trees and then routed round the banks at about 1.6
times that length; the split session judges them on their routes.

Not run
-------

* No detailed route of closure-3a, 3b, 3c, 3e or 3f, and no sign-off of any
  candidate: trial-2 was routed and measured by the ECO's sessions, and
  given one confined ECO round, but its final stage and sign-off were not
  run; trial-5 was routed and measured only.
* The split session's antenna repair was added after trial-5 and has not
  run yet.
* The ECO's own estimate for the nets it changes (``flow/eco.tcl`` sources
  ``setRC.tcl``) was left as it is.
* Resistance per layer was not fitted; the slew ratios follow the
  capacitance ratios (1.49 against 1.47 in the median).
* No separate count of listed nets through corridor C2's spine end: with
  detour factors of at most 1.036 there is no detour there to measure.
