release-5: the ECO at sign-off's capacitance scale
==================================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, at 12
threads for every flow stage and 12 checks at once for the sign-off command,
in a clean clone of ``main`` at ``750bdcf`` (``/work/release5``, build folder
``/var/cache/duckweed/release5/build``). The only change from release-4's
commit that reaches the flow is the ECO stage: its repair session now reads
the slow and fast corners from copies of the extraction scaled to 1.12 and
0.88 times the capacitance, the factors at which sign-off times those corners
(``flow/eco.tcl``, ``flow/flow.mk``). The build folder started as a copy of
release-4's, so the stages from synthesis to detailed route, whose content
keys are unchanged, were taken from release-4 (an empty build folder, at
``f0456a2``) and the ECO and final stages ran again. The metal-only trial of
the lock-lost patch ran on this run's final database beside the sign-off
(run record metal-5).

Stages
------

===============================  =============  ==================================
stage                            time           end (UTC)
===============================  =============  ==================================
synthesis to detailed route      release-4's    -
ECO, two confined rounds         62 min 22 s    05:02:06
final stage                      24 min 46 s    05:26:52
sign-off command                 46 min 9 s     06:13:09
project's checks                 20 min 18 s    06:33:27
hand-off views                   3 min 59 s     06:37:26
===============================  =============  ==================================

The ECO rounds (``eco1.log``, ``eco2.log`` and their measure sessions)::

   eco: 106 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: before repair, setup -0.071 ns, hold -2.080 ns
   [INFO RSZ-0094] Found 80 endpoints with setup violations.
       0* | ... |   -0.585 | ... | u_core/u_bank_array/g_bank\[4\].u_bank/b2_wdata\[40\]$_DFFE_PN0P_/SCE
    final | ... |    0.163 | ... | u_core/u_bank_array/g_bank\[0\].u_bank/read_data\[2\]$_DFF_PN0_/SCE
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 266 nets to route again
   eco: 19 drivers of long nets above 240 fF or 1.9 ns at the slow corner
   eco: before repair, setup -0.083 ns, hold -2.082 ns
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
    final | ... |    0.197 | ... | u_core/u_search/u_butterfly/pair_high_im\[16\]$_DFF_P_/D
   eco: 49 nets to route again

With the slow corner read at 1.12 times the capacitance, the first round's
repair saw the ``scan_en`` endpoints of bank 4 that sign-off had failed in
release-4 (endpoint ``b2_wdata[40]`` SCE first), and four buffers of the
``scan_en`` fan-out sized up were enough to bring every endpoint above the
0.15 ns margin. In release-4 the same round found 24 setup endpoints
against 80 here, and its hold repair placed 6 delay cells against 7 here
(hold read at 0.88 times the capacitance). Each round's last report line
(``after repair and routing``) repeats the figure read before the repair,
as it did in release-4, so the repair tables above are the ones that count.
Both detailed routes ended with 0 violations, after 26 antenna diodes in the
first round.

Sign-off
--------

``signoff run signoff/duckweed_chip.toml -j 12 --record`` (signoff 1.6d)::

   PASS  lock (3 of 3), design (14 of 14), size, structure (7 of 7),
         equiv (6 of 6), crossings (6 of 6), bench (17 of 17),
         parasitics (3 of 3), slack (36 of 36), corners (12 of 12),
         coverage, antenna, placement, grid (11 of 11), exceptions,
         clocks (19 of 19), sdc (22 of 22), constrained (19 of 19),
         macros (7 of 7), gatesim (24 of 24), power (5 of 5), rtl (6 of 6),
         ir (2 of 2), mutants, drc, lvs, goals (3 of 3)
   OPEN  electrical   13 of 19 items passed (the MISO pad alone in each of
         the six capacitance items, the pending rows)
   OPEN  routing      5 of 6 items passed (top_layer: the pending tool: row,
         the same 51 bond-pad ports)
   SIGNOFF OPEN duckweed_chip (not signed off): 27 passed; open: routing,
         electrical

Setup at the slow corner is +0.195 ns in the functional mode (the search
butterfly's ``x_negate_re[1]`` to ``pair_high_im[16]``), and the worst
``scan_en`` path is now +0.327 ns (to the search's ``collected[134]``),
where release-4 read -0.238 ns on bank 4. The ``tool:`` row of the routing
top layer was tried again with signoff 1.6d: the same 51 bond-pad ports.
The mutant run caught 27 of 30 and 19 of 20 control mutants: this commit's
bench does not yet carry the case ``startup_spread``, so the detector's
survivor 95 is listed again; with that case (commit ``839bc3c``, local CI
run) control is 20 of 20.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran them after the sign-off command and ended with
status 2, for the four-state run in shift mode alone:

==================  ===========================================================
check               result
==================  ===========================================================
pending rows        PENDING SCOPE PASS, 6 items under the 3 pin rows
floorplan check     FLOORPLAN PASS, utilization 0.5325 (1,042,340 um2 of cells
                    and 1,200,819 um2 of banks on 4,212,797 um2); 2,072 spare
                    cells in 74 groups; 8 chains of 853 and 854 cells
spare coverage      SPARE COVERAGE PASS: 74 whole groups; 68,514 standard
                    cells, 95th percentile 144.1 um, worst 170.4 um
scan flush          SCAN FLUSH PASS: each chain shifts in its length
output bus          OUTPUT BUS PASS (worst: data at 10 pF, slow corner, setup
                    +7.009 ns; out_clk at 10 pF, slow corner, hold +6.732 ns)
four-state,         func: FOURSTATE PASS, every control output known from
netlist             reset cycle 1. shift: FOURSTATE FAIL (38 errors), as in
                    release-4 (row ``fourstate_shift`` of the pending list)
==================  ===========================================================

``make handoff`` then built the 12 hand-off views.

Figures
-------

From the sign-off report, ``scripts/cell_area.py``, ``make bank-timing`` and
``make flow-clocks`` on the final database and sign-off parasitics (run after
the hand-off views):

=======================================  =========================  =========================
figure                                   release-4                  release-5
=======================================  =========================  =========================
power at the slow corner, workload       58.02 mW                   58.03 mW
of it: clock network                     12.51                      12.51
standard cells, area                     70,765, 1,042,300 um2      70,773, 1,042,340 um2
repair buffers and delay cells           10,179, 114,400 um2        10,178, 114,385 um2
antenna diodes                           178 (969 um2)              187 (1,018 um2)
cells without tree, repair, diodes,      866,276 um2                866,282 um2
spares
utilization, final                       53.25 %                    53.25 %
setup, slow corner, func / shift         -0.238 (scan_en bound;     +0.195 / +4.453 ns
                                         clocked +0.125) /
                                         +4.453 ns
worst scan_en path, slow corner          -0.238 ns                  +0.327 ns
hold, fast corner, func / shift          +0.059 / +0.059 ns         +0.059 / +0.059 ns
clk_core port skew, slow, func / shift   0.424 / 0.390 ns           0.423 / 0.389 ns
worst clock-pin slew, typical            94.0 ps                    94.0 ps
bank A_CLK minus D4 mean, slow corner    -0.079 to +0.132 ns        -0.080 to +0.128 ns
worst A_CLK to D4 slack, slow corner     +0.682 ns (bank 4)         +0.685 ns (bank 4)
signal wire                              3,862,980 um               3,869,932 um
IR drop, worst rail                      0.586 %                    0.586 %
ECO stage                                60 min 37 s                62 min 22 s
=======================================  =========================  =========================

Bank read paths at the slow corner and hold at the macro's inputs at the
fast corner, in ns (``make bank-timing``):

====  ================  ===========  ========  ======================
bank  request to macro  A_CLK to D4  D4 to X5  hold at macro (fast)
====  ================  ===========  ========  ======================
0     +5.590            +1.040       +3.912    +0.154
1     +5.531            +0.802       +3.665    +0.081
2     +5.538            +1.018       +4.733    +0.086
3     +4.816            +0.877       +4.204    +0.193
4     +5.781            +0.685       +3.844    +0.059
5     +5.528            +0.991       +4.399    +0.096
6     +5.235            +0.848       +3.250    +0.166
7     +5.872            +0.948       +4.292    +0.105
====  ================  ===========  ========  ======================

Not done
--------

The two pending rows of the sign-off (the MISO pad's load and the ``tool:``
row) and the project's row ``fourstate_shift`` stay open, so the chip is not
signed off. The ``scan_en`` net still reaches the scan cells through the
buffers that placement's repair strings along it; the ECO now sizes them
against sign-off's capacitance, and no buffer tree of its own was built for
it. The stages before the ECO were not run again in this run.
