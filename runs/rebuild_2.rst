rebuild-2: the routing check's top layer again, on a second rebuild
===================================================================

Run: ``make signoff SIGNOFF_ARGS="--record -j 10"`` on commit ``92754e6``,
with ``build/`` empty and 6 threads for every flow stage, on a machine of the
same kind as rebuild-1's. The run was started to judge the ``top_layer`` item
of the sign-off command's ``routing`` check again on a routed database of this
commit, and to see whether a second rebuild gives the same layout as the first.

Routing check, top layer
------------------------

The command is still signoff 1.6d. Its ``routing`` group was run alone on
rebuild-2's detailed-routed database (``build/chip/routed.odb``, before the
ECO rounds, whose edits leave the ports and bond pads as they are), from a
copy of ``signoff/duckweed_chip.toml`` outside the project that differs only
in ``files.odb``; ``--only routing -j 3``, 621 s::

   OPEN  routing      5 of 6 items passed, 621 s
           pass inside: 0 signal nets have a wire or pin wholly outside the die
           pass opens: 0 of 66973 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
           fail top_layer: 51 nets above TopMetal1: adc_clk on TopMetal2 at
                105.000 1337.000 um, adc_data[0] on TopMetal2 at 105.000
                1129.000 um, ... and 46 more
           pass top_supply_layer: 0 nets above TopMetal2
   figures: wire_length_um=3.7376e+06 vias=4.5402e+05 ...
            wire_length_TopMetal1_um=31506 wire_length_TopMetal2_um=0

The 51 items are the chip's signal ports, whose pins are the bond pads'
TopMetal2 shapes, as in signoff-8 and rebuild-1; the signal wire on TopMetal2
is 0 um. The ``tool:`` row stays in ``signoff/pending``, now naming this run.

Stages
------

Times are the flow's own (``Elapsed time`` of each ORFS log). The machine ran
nothing else until the routing check above, which shared it with the first ECO
round. The detailed route took 111 minutes against rebuild-1's 67 for the same
work (33,544 s of CPU time), so this machine is about 1.6 times slower per
thread than rebuild-1's.

======================  ==============  ========================================
stage                   time (6 thr.)   result
======================  ==============  ========================================
synthesis               1 min 47 s      stamp ``synth-8e156b568614a656``, as
                                        in rebuild-1
floorplan               23 s            stamp ``floorplan-223df328610cb049``
global placement        6 min 30 s      stamp ``global_place-217a34dbe17cf56f``
resize, detailed place  1 min 27 s
clock tree and repair   2 min 15 s
global route, repair    11 min 22 s     200 buffers in 162 nets, 69 hold
                                        buffers, 153 jumpers on 125 nets, 83
                                        diodes, as in route-2
detailed route          111 min         five rounds with antenna repair (67,
                                        4, 6 and 4 diodes); 3,737,553 um of
                                        wire and 454,016 vias, as in route-2
                                        and rebuild-1
ECO round 1             76 min          229 long nets, as in rebuild-1 and
                                        eco-3
ECO round 2             84 min          101 long nets, as in rebuild-1 and
                                        eco-3
ECO round 3             over 38 min     49 long nets split, 6 buffers, 7
                                        resized, 5 hold cells, 67,943 cells
                                        held, 147 nets rerouted, 1 diode, as
                                        in rebuild-1 and eco-4; its detailed
                                        route had not ended
======================  ==============  ========================================

Not run
-------

At the flow's pace on this machine the third ECO round, the final stage (about
26 minutes here) and the whole sign-off run (about 50 minutes here) could not
end before the work had to be committed. This record was written during the
third ECO round, and the run ends there. This run therefore gives no final
GDS, no hand-off views and no sign-off figures, and ``runs/signoff.csv`` is
the one that rebuild-1 wrote. Up to the third round's final detailed route,
every figure that the two runs share is equal: the stage keys of synthesis,
floorplan and global placement, the repair and antenna counts of global route,
the detailed route's wire length and via count, and the third round's edits
and the number of long nets in each ECO round (the lists themselves were not
compared, since rebuild-1's are gone). The ORFS log gives the first 20
characters of the detailed-routed database's SHA-1 as
``c794d986acfb70c15fce``, for a comparison with a later rebuild.
