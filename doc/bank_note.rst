Duckweed-DEMOD bank timing and latency note
===========================================

The requirements ask for a short note that gives each bank's worst read-path
slack and the measured latency for every requester and bank. This note gives
both, with the run and the views that each figure rests on.

Status: the slack figures below are development figures. They come from
rebuild-2's routed database after its second ECO round (commit ``92754e6``,
``eco2.odb``) with the flow's own extraction (``eco3.spef``, nominal, read at
both corners), not from the sign-off command's extraction of a final
database. No whole sign-off run has been made since the report was written;
the figures are to be replaced by ``make bank-timing CORNER=slow`` and
``CORNER=fast`` on the final database with sign-off's parasitics
(``build/signoff/duckweed_chip/parasitics/CORNER.spef``).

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
(development run, 1 min 10 s at the slow corner and 1 min 5 s at the fast
corner, 2 threads):

====  ===============  =============  ==========  ==============  ==============
bank  request to       A_CLK to D4    D4 to X5    hold at macro   hold at macro
      macro (slow)     (slow)         (slow)      (fast)          (slow)
====  ===============  =============  ==========  ==============  ==============
0     +5.402           +0.907         +4.495      +0.121          +0.349
1     +5.837           +1.008         +4.577      +0.141          +0.361
2     +4.977           +0.886         +4.373      +0.149          +0.420
3     +5.615           +0.889         +4.461      +0.142          +0.416
4     +4.543           +0.668         +3.150      +0.083          +0.306
5     +5.793           +0.837         +4.431      +0.084          +0.292
6     +5.350           +0.655         +3.379      +0.052          +0.284
7     +5.536           +1.031         +4.271      +0.067          +0.130
====  ===============  =============  ==========  ==============  ==============

The worst request paths all start at B2, and the worst D4 to X5 paths all
end at lane 0's word register. The D4 to X5 figures of banks 4 and 6 are
about 1 ns below those of eco-4's record (run record eco-4), since this
database is before the third ECO round, which split the last long nets.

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
