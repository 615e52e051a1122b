Duckweed-DEMOD bank timing and latency note
===========================================

The requirements ask for a short note that gives each bank's worst read-path
slack and the measured latency for every requester and bank. This note gives
both, with the run and the views that each figure rests on.

The slack figures are those of the final database of release 1.1's run,
release-2 (fourth attempt, ``6_final.odb``, commit ``86a5d1f``), read with
the parasitics that the sign-off command extracted from it in that run
(``build/signoff/duckweed_chip/parasitics/CORNER.spef``), one corner a
session, by ``make bank-timing CORNER=slow`` and ``CORNER=fast``. Release
1.0's table (run release-1) is in its run record, and beside each figure
below in brackets.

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
(release-2's extraction; release-1's in brackets):

====  ===============  ===============  ===============  ===============  ==============
bank  request to       A_CLK to D4      D4 to X5         hold at macro    hold at macro
      macro (slow)     (slow)           (slow)           (fast)           (slow)
====  ===============  ===============  ===============  ===============  ==============
0     +5.201 (+5.270)  +1.054 (+0.894)  +4.309 (+4.387)  +0.141 (+0.109)  +0.406
1     +5.922 (+5.733)  +1.098 (+1.004)  +4.283 (+4.364)  +0.122 (+0.138)  +0.376
2     +5.700 (+4.868)  +0.894 (+0.873)  +4.465 (+4.266)  +0.109 (+0.149)  +0.268
3     +5.884 (+5.509)  +0.922 (+0.873)  +4.720 (+4.016)  +0.134 (+0.137)  +0.304
4     +5.510 (+4.493)  +0.955 (+0.628)  +4.014 (+4.429)  +0.150 (+0.096)  +0.349
5     +5.326 (+5.688)  +1.064 (+0.820)  +4.614 (+4.181)  +0.068 (+0.088)  +0.216
6     +5.942 (+5.296)  +0.960 (+0.624)  +4.152 (+4.104)  +0.067 (+0.077)  +0.142
7     +5.758 (+5.426)  +1.081 (+1.022)  +4.201 (+4.013)  +0.123 (+0.059)  +0.403
====  ===============  ===============  ===============  ===============  ==============

The worst request paths all start at B2 (the write mask, or bank 3's
enable), and the worst D4 to X5 paths end at lane 0's word register (banks
0 and 3 to 6) or the search's read-data register (banks 1, 2 and 7). The
tightest part of the read is the macro's own access: A_CLK to D4 leaves
0.894 ns (bank 2) to 1.098 ns (bank 1) of the 8.51 ns cycle, against
0.624 ns (bank 6) at worst in release-1. No bank falls below release-1's
worst. The smallest hold margin at a macro input is bank 6's, +0.067 ns at
the fast corner (release-1: bank 7's, +0.059 ns). Banks 2, 5 and 6 have 10
to 40 ps less hold margin than in release-1, since the clock tree was built
again with leaner buffers and its latencies at the fast corner changed; this
was not traced path by path.

The A_CLK to D4 margin rests on the bank's clock pin sharing its D4
registers' branch of the tree (``flow/post_cts.tcl``). A_CLK minus the mean
clock arrival of the bank's 64 D4 registers, in ns, by
``make flow-clocks STAGE=6_final`` on the same database and parasitics:

======  ======  ======  ======  ======  ======  ======  ======  ======
corner  0       1       2       3       4       5       6       7
======  ======  ======  ======  ======  ======  ======  ======  ======
slow    -0.052  -0.066  +0.042  +0.031  -0.093  -0.034  -0.126  -0.031
fast    -0.021  -0.023  +0.025  +0.007  -0.055  -0.021  -0.065  -0.016
======  ======  ======  ======  ======  ======  ======  ======  ======

Every bank is within the specification's 0.2 ns at both corners. In
release-1 banks 4 and 6 had their A_CLK 0.230 and 0.211 ns after their D4
registers at the slow corner, which is why their A_CLK to D4 slack was the
smallest.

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
