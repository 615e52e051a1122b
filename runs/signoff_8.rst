eco-5 and signoff-8: special bond nets, and a whole sign-off run
================================================================

eco-5 is eco-4's ECO database taken through the final stage again
(``make final``, commit ``620471d``, 13 minutes): ``flow/bond_nets.tcl`` now
makes the three nets between the front-end placeholder pads and their bond
pads special nets, with special pins, and the final stage starts from
``eco.odb`` each time, since ``bond_nets.tcl`` edits ``5_route.odb`` in place.
Nothing else changed: the GDS has the same size, and every figure of the
sign-off run below equals signoff-7's.

signoff-8: ``signoff run signoff/duckweed_chip.toml --record -j 10`` on
eco-5, commit ``620471d``, both modes, all three corners, 1,288 s to the last
check. ``runs/signoff.csv`` was rewritten by it with the same values as
before. The tool's lines, shortened::

   PASS  lock, design, size, structure, equiv, crossings (6 of 6), bench (17 of 17),
         placement, antenna, parasitics, slack (36 of 36), grid, corners, macros,
         coverage, clocks (19 of 19), sdc, exceptions, constrained (19 of 19),
         power (5 of 5), gatesim (24 of 24), rtl, ir (2 of 2), mutants,
         lvs (26 of 26), drc (3 of 3), goals
   OPEN  electrical   13 of 19 items passed: capacitance, every mode and corner,
                      u_pad_spi_miso/pad 1.025e+04 fF slow, 1.024e+04 fF typical
                      and fast (at most 1e+04)
   OPEN  routing      5 of 6 items passed (top_layer, a tool: row)
   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing, electrical

Against signoff-7
-----------------

The check ``constrained`` now passes its item ``views``. It asks a Liberty
view of every cell on a signal net other than a port's net or a special net,
and the three bond pads on the placeholders' nets were the only cells without
one. As special nets they are passed over, as the bond pads of the 51 port
nets are. The run notes that nothing failed under the pending row for that
item any more, and the row was removed after the run.

The MISO pad's capacitance was read again in the timing report of the slow
corner (``timing/func/slow_1p08V_125C/max_capacitance.rpt``)::

   u_pad_spi_miso/pad   2215.229980 10250.500000 -8035.270508 (VIOLATED)
   u_pad_irq/pad        2095.279785 10000.000000 -7904.720215 (VIOLATED)

The 16 mA two-state pads read exactly the 10 pF board load, while the MISO
pad reads 0.2505 pF more: that is the ``rise_capacitance`` of the pad pin of
``sg13g2_IOPadTriOut16mA`` at the slow corner (0.243 pF typical, 0.237 pF
fast), which the timer adds to the load of its own net. The earlier pending
row and the README had named the bond pad as the cause, which was wrong. Every
tri-state and bidirectional pad of the kit (4, 16 and 30 mA) has delay tables
that end at 10 pF and a pad pin of 0.16 to 0.37 pF, so no pad of the kit meets
the item while MISO goes to high impedance with CS_n high. The rows in the
pending list now give this cause.

The item ``top_layer`` of ``routing`` was run again with signoff 1.6d before
this run (``--only routing,constrained``) and fails as before, on the 51 port
pins that are the bond pads' TopMetal2 shapes; the routed signal wire on
TopMetal2 is 0 um.

Figures (signoff-8, equal to signoff-7):

==================================  ===================================
figure                              value
==================================  ===================================
setup slack, slow corner            func +0.394 ns, shift +4.513 ns
hold slack, fast corner             func +0.053 ns, shift +0.053 ns
hold slack, slow corner             +0.158 ns in both modes
worst clock-pin slew                112.5 ps
power, workload at the slow corner  71.71 mW
IR drop                             0.636 % VDD (6.87 mV), 0.644 % VSS
                                    (6.95 mV), limit 3 %
standard-cell area                  1,042,164 um2
signal wire                         3.68 m (TopMetal2: 0)
DRC                                 no marker in the main, density and
                                    well decks; 973 Pad.fR markers where
                                    the kit's bond pad meets its I/O cell,
                                    noted and not counted
LVS                                 26 of 26
==================================  ===================================

signoff-9
---------

The same whole run (``--record -j 10``) on commit ``0de614e``, with the views
row gone from the pending list and the hand-off SPEF change, which the
sign-off does not read: SIGNOFF OPEN, 27 passed, open ``routing`` (top_layer,
the ``tool:`` row) and ``electrical`` (the MISO pad's capacitance, six items),
no note of a pending row under which nothing fails, 1,245 s to the last check.
Every figure equals signoff-8's, and ``runs/signoff.csv`` was rewritten with
the same values.

The kit's extra decks on eco-5
------------------------------

A copy of ``signoff/duckweed_chip.toml`` with ``[decks] extra_rules = true``,
kept in the build folder and not committed, was run with ``--only drc -j 4``
on eco-5's GDS (both fills, commit ``620471d``) beside signoff-8 and -9:
``PASS drc, 3 of 3 items passed, 8164 s``, 863 KLayout rules against 591
without the extra decks, and no marker but the 973 Pad.fR markers where the
kit's bond pad meets its I/O cell, which sign-off notes and does not count.
The six extra decks took 392 to 622 s each, but for two that run on one core:
7,889 s and 4,807 s. This is the first run of the extra decks on the layout
with the own fill; the run before it was on route-2's GDS with the kit's metal
fill alone.
