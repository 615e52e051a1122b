signoff-2: whole sign-off run on route-2 before its ECO (stopped in DRC)
========================================================================

Run: ``signoff run signoff/duckweed_chip.toml --record -j 12`` on
``6_final.odb`` and ``6_final.gds`` of route-2 before the ECO (flow of commit
``2905989``, RTL ``f736f7b``). It was stopped after about 45 minutes, in the
kit's DRC decks, once the ECO had been written, so it recorded nothing; what
it had printed by then decided the ECO. The lines below are the tool's own,
shortened.

::

   PASS  lock, design, size, structure, equiv, bench, crossings (6 of 6), antenna,
         placement, grid, parasitics, corners, macros, coverage, gatesim, sdc,
         exceptions, constrained, power, rtl, ir, mutants
   FAIL  electrical   9 of 19 items passed
         slew/func/slow: 127 pins over; worst u_core/u_bank_array/_8900_/A 4.59 ns (at most 2.507)
         capacitance/func/slow: 52 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04),
                                u_core/u_bank_array/_8898_/Y 487.2 fF (at most 300)
         slew/func/typ: 3 pins over; worst u_pad_test_mode/p2c 1.321 ns (at most 1.2)
   FAIL  slack        29 of 36 items passed
         setup/func/slow: -0.327 ns, u_core/u_dechirp/u_writer/req_valid to
                          u_core/u_bank_array/s1_wdata[6]; 1 of 21083 endpoints
         hold/func/slow: -0.036 ns, bank 7 b2_wdata[62] to A_DIN[62]; 2 endpoints
         hold/func/fast: -0.006 ns, the same path; 2 endpoints
   FAIL  clocks       17 of 19 items passed
         slew/func/typ: 354.3 ps (at most 150), u_core/u_adc_if/u_fifo/rd_bin[1]/CLK; 5 of 6651 pins
   FAIL  routing      5 of 6 items passed
         top_layer: 51 nets above TopMetal1 (the bond pads' pins)

IR drop: 0.67 % on VDD and 0.65 % on VSS (limit 3 %), fed at the pads.

Against signoff-1 (route-1):

==========================  ===================  ===================
figure                      signoff-1            signoff-2
==========================  ===================  ===================
setup, slow                 -2.763 ns, 68 ends   -0.327 ns, 1 end
hold, fast                  -0.339 ns, 313 ends  -0.006 ns, 2 ends
hold, shift, slow           -0.630 ns, 66 ends   -0.036 ns, 2 ends
slew misses, slow           1,197 pins           127 pins
capacitance misses, slow    313 pins             52 pins
fanout misses               1 (SPI clock root)   none
clock-pin slew, typical     290 ps               354 ps (5 pins)
crossings                   3 unlisted           6 of 6 pass
==========================  ===================  ===================

The remaining misses sit on nets that the detailed router and its antenna
diodes lengthened after the last repair, on registers hung on a branch of the
clock tree far from its buffer, and on test_mode's pad output, whose 4 mm net
the placement estimate gives no wire. They are what the ECO stage
(``flow/eco.tcl``) was written for; route-2's record gives its result. The
kit's density deck reported, before the run was stopped, Activ at 28.4 %
(minimum 35 %), GatPoly at 9.8 % (minimum 15 %), seven 800 um windows of Activ
below 25 %, and windows of Metal1 to Metal5 below 25 % over the logic south of
the banks; the Activ and poly fill is left out of the flow (see the
implementation notes), and the metal fill leaves the routed logic area short.
