release-8: the ring change from synthesis, stopped in the ECO stage
===================================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``main`` at
``3e73e1c`` (``/work/release8``, build folder
``/var/cache/duckweed/release8/build``), from synthesis. The RTL is
release-7's; the change in the flow is the core rings 6 um apart and 8 um
off the core (``5b03c37``), which the floorplan check of run topmetal2-1
finds free of TM2.bR markers. The run stopped in the first ECO round, and
no final database, GDS or sign-off was made from it.

Stages
------

============  ===========  ======================================================
stage         end (UTC)    result
============  ===========  ======================================================
synthesis     08:00:16     as release-7
floorplan     08:00:28     core 2,056.32 um, die 2,819 um, as release-7
placement     08:05:54     global placement 08:04:51
clock tree    08:08:10     before repair setup -2.485 ns, hold -2.754 ns, as
                           release-7; shift-mode hold +0.100 ns, out_clk hold
                           +0.111 ns after their repairs
global route  09:05:16     repair: setup -2.396 to -0.701 ns (release-7:
                           -0.167 ns); shift-mode hold -1.477 to -1.448 ns
                           ("Unable to repair all hold checks", bank 6's
                           read_data scan inputs); the split session's route
                           had 1 overflow and passed with 100 congestion
                           iterations, 274 nets split
detailed      09:32:59     0 violations, 4,264,772 um of wire
route
ECO round 1   09:36        stopped in ``repair_timing -setup``, below
============  ===========  ======================================================

The shift-mode hold misses at global route sit behind clock leaf nets that
the global router took round the west bank column, outside the core:
``clknet_6_25_0_clk_core_p2c_regs`` ran through x = 324 um (the core starts
at x = 380.16 um), 0.6 pF and 0.445 ns of wire.

The ECO stop
------------

The first round's extraction and measure passed (189 drivers of long nets
listed). Its repair session split those nets and read, before repair, setup
-3.415 ns and hold -2.242 ns (worst endpoint ``g_bank[7]`` ``b2_wdata[27]``).
``repair_timing -setup`` then stopped at its 26th iteration (WNS -1.796 ns)
with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position`` (``flow/eco.tcl`` line 216 at ``3e73e1c``).

Probes on the same database, each a copy of ``flow/eco.tcl`` outside the
repository run by the stage's command at 4 threads:

=====  =====================================================  ==================
probe  change                                                 result
=====  =====================================================  ==================
a      the router's incremental mode ended and started        GRT-0703 again
       again after the edits
b      ``-skip_buffering`` on ``repair_timing -setup``        GRT-0703 at the
                                                              20th iteration
                                                              (16 resized, 2 pin
                                                              swaps, no buffer)
e      ``-skip_pin_swap`` on ``repair_timing -setup``         GRT-0703 at the
                                                              24th iteration
                                                              (18 resized, 5
                                                              buffers)
d      no incremental global route during the repair; after   repair through
       it, ``global_route`` on the nets without wires and     (setup -1.796 ns,
       the detailed route                                     hold +0.051 ns);
                                                              1,229 nets global-
                                                              routed (60
                                                              overflows with the
                                                              stage's Metal2
                                                              reserve); detailed
                                                              route to 0
                                                              violations, 4.27 m
                                                              of wire; then
                                                              DRT-0352
                                                              (congested guide)
                                                              after
                                                              ``repair_antennas``
f      as d, with the flow's uniform reserve of a third and   GRT-0116: 90
       no allowed congestion (100 iterations)                 overflows, 2 % of
                                                              the capacity in
                                                              use
g      as d, with no layer reserve and no allowed             0 overflows;
       congestion                                             detailed route
                                                              below
s      a hold repair in scan shift mode alone, no other       fast-corner shift
       edit (``ECO_MODE=shift``)                              hold -0.419 ns
                                                              (TNS -39.36 ns,
                                                              407 endpoints) to
                                                              +0.050 ns with
                                                              about 400 delay
                                                              cells; stopped
                                                              before its route
=====  =====================================================  ==================

The stop does not depend on the moves: with buffering or pin swaps left out
the repair stops alike. In the router's incremental mode the resizer read a
changed net's parasitics from the net's old global route, which no longer
reached a pin of a cell resized in place. ``flow/eco.tcl`` now runs the
repair without the incremental mode (probe d), global-routes the changed
nets after it with no layer reserve and no allowed congestion (probe g; the
antenna loop's reroute otherwise left a congested guide), and a fifth round
repairs hold in scan shift mode (probe s): on this database the shift
mode's fast corner read -0.37 to -0.42 ns, with the ADC interface's
``sample_q`` and ``held_i`` inputs among the misses, paths that only shift
mode times on one clock.

Not run
-------

ECO rounds 2 to 4, the final stage, the sign-off and the project's own
checks. The layout of ``main`` was not changed by this run.
