signoff-4: whole sign-off run on the final route-2 database
============================================================

Run: ``signoff run signoff/duckweed_chip.toml --record -j 10 --out
build/signoff/run4`` on route-2 after its two-round ECO and the placeholder
pads' bond nets (commit ``8566517``), both modes, all three corners, started
at 06:19. At the time of this record, 77 minutes in, every check had reported
except DRC (the kit's main deck and its latch-up deck were still running in
flat mode, each on one core) and the two that follow it, goals and record, so
``runs/signoff.csv`` is not yet written. The tool's lines, shortened::

   PASS  lock, design, size, structure, crossings (6 of 6), placement, antenna,
         equiv, bench (17 of 17), parasitics, grid, clocks (19 of 19), sdc,
         corners, exceptions, macros, coverage, rtl, mutants
   PASS  slack        36 of 36 items passed
   PASS  lvs          26 of 26 items passed
   FAIL  electrical   11 of 19 items passed
         slew/func/slow: 34 pins over; worst u_core/u_bank_array/g_bank[4].u_bank/_425_/C 3.376 ns (at most 2.507)
         capacitance/func/slow: 21 pins over; worst u_pad_spi_miso/pad 10.25 pF (at most 10),
                                g_bank[2] read_data[11] Q 358.7 fF (at most 300)
         capacitance/func/typ: 10 pins over; capacitance/func/fast: 1 pin (u_pad_spi_miso/pad)
   FAIL  constrained  18 of 19 items passed
         views: 1 cells or macros on signal nets have no Liberty view: bondpad_70x70
   ERROR power, ir    the bench does not build: flat.sv: Wire inputs its own output,
                      creating circular logic (wire x=x)
   ERROR gatesim      12 of 13 items passed; final/build, the same error
   OPEN  routing      5 of 6 items passed (top_layer, a tool: row)

DRC as far as reported: the front-end, well and three of the extra decks found
nothing; the density deck found Activ at 28.4 % and GatPoly at 9.8 % over the
die, 7 Activ windows and 22 metal windows of 800 um under 25 %; the back-end
deck found 973 markers of the recommended rule Pad.fR (Metal2 to TopMetal2
exit of 7 um from a pad), 4 um where each bond pad meets its pad cell.

Against signoff-3 (one ECO round): test_mode's pad output now passes at the
typical corner, LVS passes with the bond nets, and slew at the slow corner is
34 pins where it was 31. The bond nets themselves, which the layout has and
LVS needs, stop the activity and gate-level netlists: the kit's
``sg13g2_IOPadAnalog`` model joins ``pad`` and ``padres`` both ways, and the
tool's flat netlist writes that as ``assign n = n``. Power, IR and the
gate-level bench on the final netlist therefore rest on signoff-3, where they
passed; the pending list says so.

Open items, each with its figure and reason, stand in ``signoff/pending``.
