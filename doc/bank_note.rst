Duckweed-DEMOD bank timing and latency note
===========================================

The requirements ask for a short note that gives each bank's worst read-path
slack and the measured latency for every requester and bank. This note gives
both, with the run and the views that each figure rests on.

The slack figures are those of the final database of the release run,
release-1 (``6_final.odb``, commit ``5672665``), read with the parasitics
that the sign-off command extracted from it in that run
(``build/signoff/duckweed_chip/parasitics/CORNER.spef``), one corner a
session, by ``make bank-timing CORNER=slow`` and ``CORNER=fast``. Both
reports are line for line those of signoff-10's extraction of rebuild-2's
final database, which is the same layout, so the table below is unchanged.

Read path
---------

A read crosses three register-to-register paths, named as in the
specification: the registered request (B2) to the macro's address and control
pins, the macro's clock A_CLK to the read-data register D4 beside the macro,
and D4 through the crossbar to the requester's X5 register. The report
``flow/report_banks.tcl`` finds the banks by master and the D4 registers by
query, loads one corner per session and applies sign-off's derates (5 %, early
0.95 and late 1.05 on cells and nets). Paths into a scan input are left out.

Setup slack at the slow corner and hold slack at the macro's inputs, in ns
(release-1's extraction, equal to signoff-10's):

====  ===============  =============  ==========  ==============  ==============
bank  request to       A_CLK to D4    D4 to X5    hold at macro   hold at macro
      macro (slow)     (slow)         (slow)      (fast)          (slow)
====  ===============  =============  ==========  ==============  ==============
0     +5.270           +0.894         +4.387      +0.109          +0.381
1     +5.733           +1.004         +4.364      +0.138          +0.376
2     +4.868           +0.873         +4.266      +0.149          +0.455
3     +5.509           +0.873         +4.016      +0.137          +0.426
4     +4.493           +0.628         +4.429      +0.096          +0.322
5     +5.688           +0.820         +4.181      +0.088          +0.302
6     +5.296           +0.624         +4.104      +0.077          +0.312
7     +5.426           +1.022         +4.013      +0.059          +0.158
====  ===============  =============  ==========  ==============  ==============

The worst request paths all start at B2 (the write mask or write data), and
the worst D4 to X5 paths all end at lane 0's word register. The tightest
part of the read is the macro's own access: A_CLK to D4 leaves 0.624 ns
(bank 6) to 1.022 ns (bank 7) of the 8.51 ns cycle. The smallest hold margin
at a macro input is bank 7's, +0.059 ns at the fast corner. Before the third
ECO round and the final stage (rebuild-2's ``eco2.odb`` with the flow's own
extraction) banks 4 and 6 read about 1 ns less from D4 to X5 (+3.150 and
+3.379 ns), which the third round's splits of the last long nets removed.

Latency
-------

Measured by the bank unit bench (``make unit-bank_array``, at commit
``8d7d7f3``: BENCH PASS, 4,686 writes and 1,128 reads
checked), in core cycles from the request registered in R0:

=======================  =====================  ==========================
requester                banks 0 to 7           accesses measured per bank
=======================  =====================  ==========================
search (S), read to X5   5 at every bank        54 to 59
lane 0 (L0), read to X5  5 at every bank        84
input writer (W), write  2 at every bank        552 to 569
at the macro's pins
search (S), write at     2 at every bank        25 to 30
the macro's pins
=======================  =====================  ==========================

Minimum and maximum are equal for every pair. With ``N_LANES = 1``, lane 0
is the only lane. The fixed read latency is held in every top-level RTL run
by the assertion ``read_latency`` in ``rtl/bank_array.sv`` (each reader's
data valid equals its read request ``BANK_LATENCY - 1`` cycles earlier):
Verilator keeps assertions on, and an RTL copy that returned reads one cycle
early stopped the ``workload`` run on it. The assertion does not run in the
gate-level runs, in the mutant runs or in the four-state simulation.

Views
-----

Slow corner: ``sg13g2_stdcell_slow_1p08V_125C``,
``sg13g2_io_slow_1p08V_3p0V_125C`` and the SRAM's
``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``. Fast corner: the cells
and pads at 1.32 V and -40 C, and the SRAM's fast view, which the kit gives
only at -55 C (``_fast_1p32V_m55C``): the macro's fast-corner delays and hold
checks are therefore read 15 C colder than the chip's fast corner.
