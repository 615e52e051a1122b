signoff-3: whole sign-off run after one ECO round (stopped in DRC)
==================================================================

Run: ``signoff run signoff/duckweed_chip.toml --record -j 12`` on route-2
after one round of ``make eco`` (commit ``594a186``). Every check reported
except DRC, whose kit decks ran for over 90 minutes in flat mode; the run was
stopped once signoff-4 (the layout after the second ECO round) had started its
own DRC, so it recorded nothing. The tool's lines, shortened::

   PASS  lock, design, size, structure, equiv, bench (17 of 17), placement,
         crossings (6 of 6), antenna, grid, parasitics, corners, coverage,
         exceptions, clocks (19 of 19), sdc, constrained, macros, power, rtl,
         gatesim (24 of 24), ir (2 of 2), mutants
   PASS  slack        36 of 36 items passed
   FAIL  electrical   9 of 19 items passed
         slew/func/slow: 31 pins over; worst u_core/u_bank_array/g_bank[4].u_bank/_431_/C 3.493 ns (at most 2.507)
         slew/func/typ: 1 pins over; worst u_pad_test_mode/p2c 1.224 ns (at most 1.2)
         capacitance/func/slow: 20 pins over; worst u_pad_spi_miso/pad 10.25 pF (at most 10),
                                g_bank[0] read_data[17] Q 365.8 fF (at most 300)
   OPEN  routing      5 of 6 items passed (top_layer, a tool: row)
   FAIL  lvs          25 of 26 items passed
         shorts: 3 shorts: the unconnected pin u_pad_s_frontend0/pad with the unconnected pin
                 IO_BOND_u_pad_s_frontend0/pad, and the same for frontend1 and frontend2

IR drop: 0.67 % on VDD (worst 7.18 mV) and 0.65 % on VSS (7.03 mV) at the slow
corner, fed at the pads. Timing passed in both modes at all three corners,
clock-pin slew included, where signoff-2 had missed setup on one endpoint and
hold on two, and the clock slew on five pins.

The LVS shorts are real: the layout joins each of the three front-end
placeholder pads to its bond pad, while the netlist has no net between them,
because the pad ring's bond-pad step finds no net on a pad without a port.
``flow/bond_nets.tcl`` adds those nets for signoff-4. The slow-corner slew and
capacitance misses sit on nets that the ECO itself rerouted, which the repair
had judged on placement estimates; the ECO's second round was written for
them. In the two-round ECO of signoff-4 a buffer also takes test_mode's pad output.
