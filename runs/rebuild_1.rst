rebuild-1: the whole sign-off from an empty build folder
========================================================

Run: ``make signoff SIGNOFF_ARGS="--record -j 10"`` on commit ``037e85e``,
with ``build/`` empty, 6 threads for every flow stage (``NUM_CORES`` in
``flow/config.mk``), then ``make handoff``. Every stage ran from the committed
files, synthesis to the final GDS with the three ECO rounds, then the sign-off
command, ``scripts/check_floorplan.py`` and ``scripts/scan_flush.sh`` on the
final database.

Why
---

The layout that signoff-8 and signoff-9 judged (eco-5) was made stage by
stage over several commits, and eco-4's third ECO round had been started by
hand on eco-3's database. This run shows that one command rebuilds it, and
that it comes out the same.

Commit ``037e85e`` changes one thing before the run: the stage keys in
``flow/flow.mk`` take the RTL file list as paths inside the checkout, not as
absolute paths, so that two checkouts of one commit at different places have
the same keys. A clone of the commit in ``/tmp`` printed the same
``SYNTH_HASH`` and ``FINAL_HASH`` as the working checkout, and the CI run of
``.ci/run`` in that clone (7 of 7 checks passed) stamped synthesis, floorplan
and global placement with the same keys as this run (``synth-8e156b56``,
``floorplan-223df328``, ``global_place-217a34db``) and wrote the same
``floorplan.env``.

Stages
------

Times are from the stamps and logs of the build folder. The CI run shared the
machine from synthesis to global route, so those stages took longer than in
route-2; the detailed route and the ECO rounds ran alone.

========================  ==============  ========================================
stage                     time (6 thr.)   result
========================  ==============  ========================================
synthesis                 1 min 17 s      stamp ``synth-8e156b568614a656``
floorplan                 16 s
global placement          5 min 1 s
resize, detailed place    1 min 22 s
clock tree and repair     1 min 52 s
shift-mode hold           36 s
global route, repair      11 min 1 s
detailed route            67 min 7 s      3,737,553 um of wire and 454,016 vias,
                                          as in route-2
ECO round 1               45 min          229 long nets, as in eco-3
ECO round 2               52 min          101 long nets, as in eco-3
ECO round 3               20 min          49 long nets split, 6 buffers, 7
                                          resized, 5 hold cells, 67,943 cells
                                          held, 147 nets rerouted, 1 diode, as
                                          in eco-4
final report, GDS,        15 min 41 s     stamp ``final-4b55073871fc654c``
seal ring, kit fill, own
fill
whole flow                3 h 41 min
sign-off command          30 min          1,803 s to the last check, on 10 cores
========================  ==============  ========================================

Sign-off
--------

The tool's lines, shortened::

   PASS  lock, design, size, structure, crossings (6 of 6), placement, antenna,
         equiv, grid, bench (17 of 17), parasitics, slack (36 of 36), corners,
         clocks (19 of 19), sdc, exceptions, macros, constrained (19 of 19),
         coverage, gatesim (24 of 24), power (5 of 5), rtl, ir (2 of 2),
         mutants, lvs (26 of 26), drc (3 of 3), goals
   OPEN  electrical   13 of 19 items passed: capacitance, every mode and corner,
                      u_pad_spi_miso/pad 1.025e+04 fF slow, 1.024e+04 fF typical
                      and fast (at most 1e+04)
   OPEN  routing      5 of 6 items passed: top_layer, 51 nets above TopMetal1:
                      adc_clk on TopMetal2 at 105.000 1337.000 um, ...
   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing, electrical

``runs/signoff.csv`` was rewritten by the run and is equal to signoff-8's, so
every recorded figure is the same: setup +0.394 ns (func, slow) and +4.513 ns
(shift, slow), hold +0.053 ns (fast) and +0.158 ns (slow), 71.71 mW, IR drop
0.644 % on VSS, 68,011 placed cells with 1,042,164 um2, 3.68 m of wire and
0 um on TopMetal2, 0 DRC markers, LVS 26 of 26. The three mutant survivors are
the ones listed in function-2.

The ``top_layer`` item of ``routing`` fails with signoff 1.6d exactly as in
signoff-8, on the bond pads' own TopMetal2 shapes of the 51 signal ports. It
was also run alone on eco-5's final database before the build folder was
emptied (``--only routing -j 2``, 378 s), with the same result. The ``tool:`` row
stays in ``signoff/pending``.

Own checks on the final database::

   pass utilization: 0.530 (1042164 um2 of cells and 1200819 um2 of banks on 4228452 um2)
   pass keep-out: 0 objects inside []
   pass routing layers: signals up to TopMetal1 (planned TopMetal1), 0 signal nets above it
   pass scan chains: 8 chains of [831, 831, 831, 831, 831, 831, 831, 831] cells, 6648 of 6648 scan cells, 0 inverting links
   FLOORPLAN PASS
   chain 0: length 831 cycles, expected 831      (the same for chains 1 to 7)
   SCAN FLUSH PASS

Hand-off views
--------------

``make handoff`` after the run built all 13 views from the final database in
2 min 40 s: GDS, LEF, the netlist with and without supply pins, SPEF and
Liberty for slow, typical and fast, and the SDC of both modes. Each Liberty
view was written in its own session with one corner loaded, and they differ as
the corners do (the first value of the slow, typical and fast views: 0.883,
0.561 and 0.371 ns).

Not checked
-----------

The GDS was not compared byte by byte with eco-5's, whose build folder is no
longer on this machine; the comparison rests on the router's wire and via
counts, the ECO rounds' lists and the sign-off figures above.
