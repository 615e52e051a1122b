signoff-1: first whole sign-off run on the routed chip (partial)
================================================================

Run: ``signoff run signoff/duckweed_chip.toml`` on ``build/chip/6_final.odb``
and ``6_final.gds`` of route-1 (flow of commit ``67b2b27``), both modes and
all three corners, 8 CPUs. It was still running when this record was written
(ir, drc, lvs, gatesim, rtl, mutants, goals and record had not reported), so
its verdict is not known and ``runs/signoff.csv`` was not recorded. The lines
below are the tool's own, shortened.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    3 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 19 items passed
   FAIL  slack        27 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  clocks       17 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  routing      5 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       7 of 7 items passed

Failures, with the tool's worst item and our reading of the cause:

.. list-table::
   :header-rows: 1

   * - check
     - worst item
     - cause and next fix
   * - slack, setup
     - -2.763 ns at the slow corner, ``g_bank[6].hit[2]`` to
       ``g_bank[6].u_bank/b2_addr[6]``; 68 of 21,483 endpoints
     - the same nets as the electrical misses: placement buffers
       (``sg13g2_buf_1``) left driving 200 to 470 fF over the bank array, so
       slews reach 2 to 3 ns. The flow's own routed timing (+1.090 ns) did not
       show them, as it had not loaded its extraction (see route-1); repair_design after the tree and after global route, with
       the slew and capacitance limits, is the next step
   * - slack, recovery
     - -0.221 ns, core reset synchroniser to bank 6 B2 registers; 8 endpoints
     - the reset fan-out runs through the same weak buffers
   * - slack, hold
     - -0.339 ns fast, -0.265 ns slow (func); -0.630 ns slow (shift)
     - SRAM data inputs against a late A_CLK (route-1), bank write-data scan
       inputs, and in shift mode the ADC overflow and Gray-pointer
       synchronisers, whose cross-domain hold the functional SDC removes but
       shift mode times on one clock
   * - slack, output setup
     - -0.432 ns to ``scan_out[5]`` (func)
     - a scan output carries a bank register in functional mode; its bound
       needs the scan path's own budget
   * - electrical
     - slew 1,197 pins at the slow corner (8.59 ns against 2.51 ns),
       capacitance 313 pins (660 fF against 300 fF), fanout 16 on the root
       buffer of ``spi_clk``
     - as for setup; the SPI clock root needs the fanout limit of 8
   * - clocks
     - clock-pin slew 290 ps (limit 150) at bank 1's ``b2_write_enable``
     - banks 1 and 3 were both joined to one net above their D4 leaf; each
       A_CLK needs a leaf buffer of its own
   * - crossings
     - 3 unlisted crossings: ``wr_bin[4]`` into the write-pointer
       synchroniser (synthesis merged it with the Gray MSB),
       ``adc_soft_reset_req`` into the ADC reset synchroniser, and ``rst_n``
       into the SPI bit counter
     - list the merged bit and the soft reset as synchroniser inputs; the
       SPI domain's direct ``rst_n`` needs its own entry with the reason in
       the specification (spi_sclk stopped at release)
   * - routing, top layer
     - 51 port nets on TopMetal2 at the bond pads
     - the pads' own pins lie on TopMetal2 above the routing limit of
       TopMetal1; to be settled as a configuration of the pad pins, or as a
       ``tool:`` row if the check cannot tell a pad's pin from routing

Not run to completion: IR drop, DRC and LVS by the kit's decks, gate-level
simulation, RTL equivalence, mutants, goals and record.
