closure-2: long nets split before the detailed route, each pass routed in full
==============================================================================

Aim: as closure-1 (section "Aim" of its record), to hold the long-net slew
and capacitance misses at their cause, in the repair after global route, so
that the routed database needs one confined ECO round instead of three. This
run tried the first of the two next steps that closure-1 named: after each
split pass, route every net again with a full ``global_route`` instead of the
incremental reroute in which closure-1 stopped.

Result: the stage no longer stops, but it does not reach the aim. With the
full reroutes the passes do not converge: every full route after a pass
ended with more overflow than the one before (36, 71, 119, 223), the nets
above 240 fF or 1.9 ns on the global routes rose from 29 after repair_design
to 87, and after the timing and antenna repair the stage left 397 nets above
120 fF or 0.95 ns and 163 above 240 fF or 1.9 ns, against rebuild-2's 801
and 67 after main's repair. The expected routed count is 193 nets above
240 fF (about 251 drivers for the ECO), above rebuild-1's 229. Setup at
global route is -2.159 ns. The stage took 2 h 42 min 45 s against
rebuild-2's 11 min 22 s. By the gate set for this run (a global-route stage
under about 30 minutes and an expected routed count well below 229), the
detailed route was not started. The flow of ``main`` stays as it is; this
flow is kept on branch ``closure-flow-2`` (commit
``b5ca401`` for the run, with this record and the report script after it).

Why closure-1 stopped
---------------------

Two loops of the global router, both read in the stored OpenROAD source of
the router (``src/grt/src/GlobalRouter.cpp``, ``GlobalRouter.tcl`` and
``fastroute/src/FastRoute.cpp``) and the second one seen in this run's log:

* Every ``global_route`` call sets the router's congestion switch from its
  own arguments. The flow's first route passes ``-allow_congestion``
  (``GLOBAL_ROUTE_ARGS``); the ``global_route -end_incremental`` calls of the
  repair did not. Without it, an incremental reroute that ends with an
  overflowed edge takes every net that crosses such an edge, routes them all
  again, and repeats this up to 31 times before it stops with GRT-0232.
* Inside each route, when the rounds end with overflow and a net with a
  non-default rule crosses an overflowed edge, the router drops that net's
  rule (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
  ...``) and starts all its rounds again from the first, once for each such
  net. The 44 upper clock nets carry the rule ``CTS_NDR_0``; about 20 of them
  crossed the overflowed edges here. closure-1's logs show GRT-0273 on
  ``clknet_2_1_2_clk_core_p2c_regs`` and ``clknet_1_0_3_clk_core_p2c_regs``
  just before each stop.

The standalone sessions of closure-1, in which 801 splits and their
incremental reroute took 13 s, read ``global_route.odb`` and took the routes
from its guides. By the same source, the first ``-start_incremental`` of
such a session sets the router up afresh (its grid is not initialized after
the guides are read), which clears the usage of every net, so the split nets
were routed on a grid without the other nets' wires: no overflow, no loop.
That explains the difference that closure-1 did not find; it was not checked
by a further run.

What was changed (branch ``closure-flow-2``)
--------------------------------------------

On branch ``closure-flow`` (commit ``6c4d258``):

* ``flow/config.mk``: 6 threads, as rebuild-2 and ``main``, so that every
  stage key up to the clock tree equals rebuild-2's.
* ``flow/global_route_repair.tcl``:

  - every reroute of the repair allows congestion, as the first route does;
  - after each split pass the chip is routed again in full with the stage's
    own arguments (procedure ``route_again``), then estimated from placement
    and from the new routes, as before;
  - the pad buffers go in with the first split pass and are routed with it;
  - the full reroutes, and the incremental one after the timing repair,
    count every net at the default rule (procedure ``with_default_rules``):
    the rules are taken off the 44 clock nets for the route and put back
    before the parasitics are estimated and for the detailed router.

* ``flow/report_net_caps.tcl`` with ``make flow-net-caps STAGE=...
  [SPEF=...]``: signal nets (clock nets and nets on a pad or a port left out)
  by capacitance band at the slow corner, the expected number above 240 fF
  after routing and of drivers that the ECO would list, the drivers above
  120 fF or 0.95 ns and above 240 fF or 1.9 ns (the ECO's own test), and the
  buffer count.

Runs
----

Both from rebuild-2's clock-tree database: ``cts.odb`` and the ORFS work
folder with stamps through the clock tree (stamp ``cts-1af9852723b19b02``)
copied into a build folder of their own; ``make -n global_route`` showed that
only the global-route stage would run. 6 threads, at ``nice -n 5``, on a
machine that ran rebuild-2's third ECO round and final stage at the same time.

* closure-2a (commit ``e859c0c``, full reroutes with the clock rules in
  place): ``make global_route`` from 15:01 UTC. Pin access 359 s, first
  global route 152 s (0 overflow after 14 rounds, 4,970,044 um, as
  rebuild-2). repair_design at 60 %: 590 slew and 469 capacitance misses,
  934 buffers in 676 nets, 257 resized. Split pass 1 listed 435 nets (29
  above 240 fF or 1.9 ns) and the pad step buffered ``test_mode`` (650 fF).
  The full route after the pass ended its 30 rounds with 24 to 68 tracks of
  overflow on 20 to 44 edges, all at the spine end of corridor C2 (x 1,066
  to 1,152 um, y 1,670 to 1,778 um; congestion reports every 5 rounds), then::

     [INFO GRT-0102] Start extra iteration 30/30
     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_2_clk_core_p2c_regs
     [INFO GRT-0102] Start extra iteration 1/30

  and started its 30 rounds again, 7 minutes a turn. Stopped at 15:41 UTC
  (39 min 51 s).

* closure-2b (commit ``b5ca401``, clock rules off for the reroutes):
  ``make global_route`` from 15:42 UTC; the same first route and
  repair_design to the figure. Each full route ran its 30 rounds without a
  GRT-0273 and ended with ``[WARNING GRT-0115] Global routing finished with
  congestion``:

  ======  ==========  ==========  =========  ===========  ===========  ==========
  pass    listed      above 240   moves      route        overflow     wire
          (120 fF or  fF or       (legal-    time                      (um)
          0.95 ns)    1.9 ns      izer, um)
  ======  ==========  ==========  =========  ===========  ===========  ==========
  1       435         29          30,012     6 min 44 s   36           5,124,693
  2       388         86          25,821     8 min 30 s   71           5,168,397
  3       314         71          30,507     9 min 2 s    119          5,229,331
  4       273         87          36,658     11 min 26 s  223          5,313,254
  after   273         87
  ======  ==========  ==========  =========  ===========  ===========  ==========

  The log's lines (pass 4 and after)::

     global_route_repair: split pass 4, 273 nets above 120 fF or 0.95 ns, 87 above 240 fF or 1.9 ns (slow corner)
     global_route_repair:   grt_split_buffer_1121 X 699.6 3.335
     global_route_repair:   grt_split_buffer_997 X 597.4 2.253
     global_route_repair:   grt_split_buffer_1067 X 590.9 1.139
     global_route_repair:   grt_split_buffer_684 X 577.7 2.515
     global_route_repair:   {u_core/u_bank_array/g_bank\[2\].u_bank/_255_} Y 467.8 2.769
     global_route_repair: split pass 4, 273 buffers placed in 17 s
     Total          3718015        552895           14.87%             5 /  4 / 223
     [INFO GRT-0303] Global routing runtime = 00:11:26
     global_route_repair: split_pass_4, global route and estimates took 708 s
     global_route_repair: after the split passes, 273 nets above 120 fF or 0.95 ns, 87 above 240 fF or 1.9 ns (slow corner)

  Then setup repair: 113 endpoints with setup misses (rebuild-2: 57), 55
  buffers, 158 resized, 62 pin swaps, ``[WARNING RSZ-0062] Unable to repair
  all setup violations`` at -0.016 ns. Hold repair at both corners: 371
  endpoints (rebuild-2: 65), worst -0.820 ns and total -84.606 ns before,
  -0.331 and -1.071 ns after (``[WARNING RSZ-0064] Unable to repair all hold
  checks within margin``; ``[INFO RSZ-0032] Inserted 14 hold buffers`` as the
  tool's summary line, while its table counted more), nearly all on scan-data
  pins (``SCD``) in the bank array. The legalizer then moved 75,463 um of
  cells (2 % of the HPWL). The incremental reroute of the 4,066 changed nets
  ended with::

     Total          3718015        592965           15.95%            12 / 14 / 1842
     [INFO GRT-0018] Total wirelength: 5677459 um

  Antenna repair: 163 violations, 142 jumpers on 108 nets, 135 diodes.
  Antenna repair, 5 iterations: 163 violations, then 151 jumpers on 116 nets
  and 312 diodes in all; 1 net left (``[INFO ANT-0002] Found 1 net
  violations``). The repair's end::

     global_route_repair: after repair, setup -2.159 ns, hold -2.238 ns
     u_core/u_bank_array/s1_wdata[10]$_DFFE_PN0P_/Q      8     31    -23 (VIOLATED)
     tns max -57.135
     global_route_repair: after repair, 397 nets above 120 fF or 0.95 ns, 163 above 240 fF or 1.9 ns (slow corner)
     Took 9193 seconds: source .../flow/global_route_repair.tcl
     Elapsed time: 2:42:45[h:]min:sec. CPU time: user 14293.38 sys 624.18 (152%). Peak memory: 2341664KB.

  Stage times: pin access 379 s, first route 165 s, repair_design with its
  incremental reroute about 16 minutes, the four passes 7 min 4 s, 8 min
  49 s, 9 min 21 s and 11 min 48 s, setup repair about 6 minutes, hold repair
  about 40 minutes, the last reroute about 10 minutes and the antenna repair
  about 30 minutes (from the log's order and the times it was read at).

Judged at global route
----------------------

``make flow-net-caps STAGE=global_route`` on closure-2b's
``global_route.odb`` (2 threads)::

   net caps:     0 to   110 fF   67365 nets
   net caps:   110 to   120 fF     129 nets, share above 240 fF after routing 0.006
   net caps:   120 to   140 fF      72 nets, share above 240 fF after routing 0.060
   net caps:   140 to   160 fF      34 nets, share above 240 fF after routing 0.171
   net caps:   160 to   200 fF      63 nets, share above 240 fF after routing 0.427
   net caps:   200 to   240 fF      40 nets, share above 240 fF after routing 0.687
   net caps:   240 to  more fF     158 nets, share above 240 fF after routing 0.810
   net caps: 158 signal nets above 240 fF; expected after routing: 193 above 240 fF, 251 drivers listed by the ECO
   net caps: drivers above 120 fF or 0.95 ns: 397; above 240 fF or 1.9 ns: 163
   net caps: 10546 buffers (sg13g2_buf_*), 2592 delay cells (sg13g2_dlygate*)

The shares are rebuild-2's, measured with the same script on its
``global_route.odb`` and ``eco1.spef`` (its bands: 64,368, 180, 281, 129,
131, 67 and 42 nets, of which 0, 1, 17, 22, 56, 46 and 34 were above 240 fF
after routing; 176 in all, for which its first ECO round listed 229
drivers). They equal closure-1's bin table below 240 fF; its top band (75
nets, 64 above) counted the pad and port nets as well. On rebuild-2's
database the script gives 801 and 67 drivers and 42 nets above 240 fF.

So the repair leaves fewer nets in the middle bands (120 to 240 fF: 209
against rebuild-2's 608) but more above 240 fF (158 against 42), and the
expected routed count, 193 nets above 240 fF or about 251 drivers for the
ECO, is above rebuild-1's first round (229), not well below it. Of the 163
drivers above 240 fF or 1.9 ns, 71 are the passes' own split buffers, 22 the
resizer's buffers and 70 logic cells (a session on the database,
``long_net_drivers`` with each driver's name). The largest are crossbar
registers ``s1_wdata[23..33]`` at the spine end of corridor C2 (y 1,716 to
1,731 um), up to 608 fF and 4.62 ns with up to 31 loads; the fanout check
reports ``s1_wdata[10]`` at 31 against a limit of 8, which rebuild-2's
repair did not leave. Why these registers end with that many loads was not
found. Setup at global route is
-2.159 ns (total -57.135 ns) against rebuild-2's +0.009 ns, and the stage
took 2 h 42 min 45 s against 11 min 22 s.

Before and after
----------------

Figures on the global routes at the slow corner, with the flow's own test
(``long_net_drivers``) and ``make flow-net-caps``; rebuild-2's from its
``global_route.odb`` and ``eco1.spef`` with the same script; closure-1's from
its record. The "before" figures are those of the first global route, which
was the same in all three (4,970,044 um, setup -0.677 ns).

==============================  ==================  =================  ==========================
figure                          rebuild-2           closure-1          closure-2b
                                (main's flow)       (experiment)
==============================  ==================  =================  ==========================
nets above 120 fF or 0.95 ns    849 before,         849 before;        849 before; passes
on the global routes            801 after repair    passes 507, 162,   435, 388, 314, 273;
                                                    107                after: 397
nets above 240 fF or 1.9 ns     210 before,         210 before;        210 before; passes
on the global routes            67 after repair     29, 16, 23         29, 86, 71, 87;
                                                                       after: 163
signal nets above 240 fF        42 (74 with the     not measured       158
(capacitance alone)             pad and port
                                nets)
expected long nets after        176 above 240 fF    not measured       193 (251 listed)
routing (bands below)           (229 listed)
long nets the first ECO round   229 (rebuild-1      not reached        not run
listed (routed, extracted)      and rebuild-2)
global-route stage              11 min 22 s         stopped            2 h 42 min 45 s
overflow at the end             0                   -                  1,842 (last report)
setup WNS / TNS at global       +0.009 / 0.000      -                  -2.159 / -57.135
route (ns)
hold at global route (ns)       -1.857 (the         -                  -2.238
                                worst as the
                                repair prints
                                it)
buffers / delay cells           8,380 / 2,095       -                  10,546 / 2,592
utilization                     52.80 %             -                  53.81 %
==============================  ==================  =================  ==========================


What the passes show
--------------------

* The full route removes the stall only with the clock rules counted at the
  default width: the overflow at the spine end of corridor C2 is a few
  tracks, but while a clock net with its rule crosses it the router starts
  its rounds again (closure-2a).
* Each pass adds 273 to 435 buffers, most of them in the bank array, and the
  legalizer moves 26,000 to 37,000 um of cells to make room. Every full route
  after a pass ended with about twice the overflow of the one before (36, 71,
  119, 223 tracks), 1 to 3 % more wire, and took longer (6 min 44 s to
  11 min 26 s).
* A full route moves every net, not only the split ones, so nets that the
  earlier passes had left short came back long through the congested
  corridors: the count above 240 fF or 1.9 ns rose from 29 after
  repair_design to 86 after the first full route. In pass 4, four of the five
  largest nets were the outputs of the passes' own buffers (578 to 700 fF): a
  buffer placed at a bank's edge, 10 um outside it, still drives its loads
  round the bank.
* The full routes also moved the clock nets, routed at the default width
  with the other nets. Hold at the fast corner went from rebuild-2's 65
  endpoints to 371 (worst -0.820 ns, nearly all on scan-data pins in the bank
  array), whose repair took about 40 minutes and left -0.331 ns.
* The last incremental reroute, of 4,066 nets after the hold repair, into a
  grid already over capacity, ended with 1,842 tracks of overflow and 14 %
  more wire than the first route (5,677,459 against 4,970,044 um).
* closure-1's experiment, with incremental reroutes that did end, listed 507,
  162 and 107 nets in its passes (above 240 fF or 1.9 ns: 29, 16, 23): the
  incremental reroute keeps the other nets' routes, and its counts fell where
  these rose.

What a next attempt should try
------------------------------

* Keep the incremental reroute after each pass, which converged in closure-1,
  and remove the two loops that stopped it: ``-allow_congestion`` on the
  ``-end_incremental`` calls, and the clock rules counted at the default
  width during those reroutes (``with_default_rules`` of this branch). The
  reroute then runs the router's rounds once on the changed nets and leaves
  any overflow to the detailed router. Not tried here for lack of time; it is
  the smaller change.
* Place a split buffer outside the bank block and its corridors when its
  driver or its loads are inside, rather than 10 um outside the nearest bank
  edge, and keep buffers away from the spine end of corridor C2, where every
  full route of this run overflowed.
* The second idea of closure-1, the splits written by a session of its own
  and made before the stage's first route, was not tried: its first route is
  a full route of the split netlist, which is what each pass of closure-2b
  ran, with the same overflow at corridor C2.

Not run or not checked
----------------------

* No detailed route, no ECO extraction or measure, no final stage and no
  sign-off of this flow: the global-route stage took 2 h 42 min 45 s and its
  expected routed count (section "Judged at global route") was not well below
  229, so the gate for the detailed route was not met, and the stage ended
  too late for a detailed route in the time the run had.
  The true number of long nets that one confined ECO round would list is
  therefore not known for this flow.
* The expected counts use shares measured on rebuild-2 (its global routes
  against its flow extraction); whether the same shares hold for global
  routes with this much overflow was not checked.
* The reading of the router's source (the two loops, and the empty grid of
  closure-1's standalone sessions) was checked against this run's log for
  the second loop only.
* 12 threads were not tried; every run here used 6.
