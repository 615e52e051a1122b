closure-1: long nets held at their cause, attempts stopped at global route
==========================================================================

Aim: fix the long-net slew and capacitance misses where they arise, before
the detailed route, so that the routed database needs one confined ECO round
instead of three, and ``make signoff`` takes about 3 hours instead of 3 h 41
min (rebuild-1) to about 6 hours (rebuild-2).

Result: neither attempt reached the detailed route. The flow of rebuild-1 and
rebuild-2 stays the flow of ``main`` (commit ``5e27081``); the flow of these
attempts is kept on branch ``closure-flow`` (commit ``6c4d258``). No routed
figure, stage time after global route or sign-off figure comes from this run.

Cause, from rebuild-2's databases
---------------------------------

A session of its own read rebuild-2's ``global_route.odb`` with the global
routes' parasitics and its ``routed.odb`` with the flow's extraction
(``eco1.spef``), both at the slow corner, and compared each signal net's
capacitance (wire and pins). Nets of 100 to 200 fF on the global routes came
out 1.24 times larger in the median and up to 1.9 times at the 90th
percentile; sign-off reads about 1.12 times the flow's extraction on top. The
206 signal nets above 240 fF in the extraction (clock and pad nets left out)
had 111 fF or more on the global routes:

==================  ======  =================================
global routes (fF)  nets    above 240 fF after routing
==================  ======  =================================
below 110           64,363  0
110 to 120          183     1 (0.5 %)
120 to 140          283     17 (6 %)
140 to 160          131     22 (17 %)
160 to 200          131     56 (43 %)
200 to 240          69      46 (67 %)
240 and more        75      64 (85 %)
==================  ======  =================================

The repair after global route held nets to 240 fF and 2.0 ns (margins of
20 %) by the resizer's own estimate, and 74 signal nets were still above
240 fF on the global routes after it. Holding every signal net to 120 fF and
0.95 ns on the global routes (half of the ECO's 240 fF and 1.9 ns) would
have caught 205 of the 206.

What was changed (branch ``closure-flow``)
------------------------------------------

* ``flow/global_route_repair.tcl``: repair_design with margins of 60 %
  (120 fF, 1.0 ns); input pads whose core-side net is above 256 fF (half of
  the p2c pin's 512 fF) get a buffer beside the pad, the clock pads left out;
  then up to four passes that list the signal nets above 120 fF or 0.95 ns on
  the global routes and split each (the driver keeps its loads within
  100 um, a buffer halfway to the others takes the rest), route the new nets
  and estimate again.
* ``flow/long_nets.tcl``: the listing and splitting procedures, shared with
  the ECO.
* ``flow/flow.mk``: one confined ECO round.
* ``flow/config.mk``: 12 threads.

Runs
----

All from the same clock-tree database: ``make cts`` from an empty build
folder at commit ``d9d21f5`` (12 threads: synthesis 1 min 28 s, floorplan
29 s, global placement 8 min 9 s, resize and detailed placement 1 min 28 s,
clock tree 2 min 21 s). Global placement took longer at 12 threads than at 6
in rebuild-2 (6 min 30 s); the placement came out the same, to the figures
below, as the experiment's at 6 threads.

* Experiment (6 threads, splits as database edits): repair_design at 60 %
  found 589 slew and 470 capacitance misses and put 930 buffers in 677 nets
  and resized 256 cells (about 7 min). Nets above 120 fF or 0.95 ns on the
  global routes: 849 before, then 507, 162 and 107 after the passes (above
  240 fF or 1.9 ns: 210, 29, 16 and 23). It stopped in repair_timing with
  EST-0104 (inconsistent parasitics): the splits were database edits made
  with global-route parasitics loaded. Its pad step had also buffered the
  clock pads, which the runs below leave out.
* closure-1a (commits ``54905f7`` and ``ec8ceb1``): the splits through the
  resizer's insert_buffer. On the global routes each insert ran an
  incremental global route of its own; the first pass (428 nets) had not
  ended after 20 minutes and was stopped. With placement estimates during
  the inserts it reached the same pass and stalled as below.
* closure-1b (commit ``6c4d258``): splits as database edits, routed together
  at the end of each pass, then estimates from placement and from the new
  routes (with which repair_timing ran in a separate session). repair_design
  took 11 min (930 buffers, as above); the pad step buffered test_mode
  (650 fF); pass 1 listed 428 nets (28 above 240 fF or 1.9 ns). The
  incremental global route of that pass ran in maze routing, with the
  non-default rule of two clock nets dropped for congestion, from 09:49 to
  10:34 UTC and was stopped.

* closure-1c (branch ``closure-flow`` with the split passes moved ahead of
  the 60 % repair_design, 6 threads, from rebuild-2's clock-tree database):
  the pad step buffered scan_in[0] (266 fF), scan_in[1] (304 fF) and
  test_mode (650 fF); pass 1 listed 849 nets (213 above 240 fF or 1.9 ns).
  Its incremental global route stalled in the same way, from about 10:47 UTC
  until the run's 45-minute limit ended it. So the 60 % repair_design's
  buffers are not the cause.

Separate sessions on rebuild-2's ``global_route.odb`` (3 threads) showed the
passes themselves to be quick there: with the flow's layer adjustments, 801
splits and their incremental route took 13 s, after which 389 nets were above
120 fF or 0.95 ns and repair_timing ran; without them, four passes took 13 to
22 s each and left 801, 387, 144, 110 and 90 nets. The difference from the
flow runs was not found: those sessions read the global routes from the
database, while the flow's session reroutes incrementally from the live
router state of its first global route.

Before and after
----------------

==========================  ========================  ==========================
figure                      rebuild-1 (main's flow)   closure-1b
==========================  ========================  ==========================
long nets per ECO round     229, 101, 49              not reached
global route and repair     11 min (6 threads)        over 60 min, stopped
detailed route              67 min                    not reached
whole flow                  3 h 41 min                not reached
==========================  ========================  ==========================

What a next attempt should try
------------------------------

Moving the splits ahead of the 60 % repair_design did not help
(closure-1c). The next attempt should route every net again after each pass
(the first global route takes about 5 minutes) instead of the incremental
reroute, or write the split list from a session of its own and split at the
start of the global-route stage, before its first global route. Each is to be judged at
global route by the counts above, before a detailed route.

Not checked
-----------

No database of these attempts was routed, extracted or signed off, and the
thread count of 12 was not tried on the detailed route.
