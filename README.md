# Duckweed-DEMOD

Duckweed-DEMOD is an eight-channel sweep-spread acoustic modem demodulator,
built as a standalone chip in IHP SG13G2 at 117.5 MHz. It takes the samples of
an eight-channel hydrophone ADC, removes the linear frequency sweep of each
symbol, finds the strongest arrivals of every channel with a 256-point FFT,
integrates each arrival in a path lane, and combines paths and channels into
differential-QPSK soft decisions on an 8-bit output bus. Eight 512 x 64 SRAM
banks hold the last three blocks of every channel and the search's working
copy. The chip has a pad ring of 76 bonded pads and is taken to sign-off flat,
as one level.

![Floorplan of the chip (run rebuild-2, final database)](runs/chip_signoff_10.png)

The picture shows the eight banks in two columns at the north (blue), the
spine between them, the logic as cell density (green: the band under the
banks and the south-east block), the keep-out square at the south-west corner
(hatched) and the pad ring (signal pads orange, supply pads red, the three
front-end placeholders purple, bond pads grey). It was drawn by
`make chip-image` (`flow/chip_image.py`) from rebuild-2's final database
(`6_final.odb`, commit `042e9f6`), on which signoff-10 ran.
The routed layout of eco-4 is in `runs/routed_4.png`.
The design is **not signed off**: the whole sign-off run on eco-5 (signoff-8)
ends SIGNOFF OPEN, with one miss of the design's own, the MISO pad's load
(10.25 pF at the slow corner against the 10 pF end of the tables of every
tri-state pad of the kit), and one item where the sign-off command cannot
serve this chip (a `tool:` row). Every other check passes: timing in both
modes at every corner, clocks, crossings, constraints, slew, the kit's DRC
decks, LVS, antenna, power, IR drop, equivalence, the bench on RTL and on both
netlists, coverage and mutants.

The RTL is frozen at commit `f736f7b` (see the specification, section "RTL
freeze"): every later RTL change names the report, finding or failing test
that calls for it. No RTL has changed since.

## Targets and results

Each figure names the run that made it; the run table and the run records are
in `runs/`. Timing is sign-off's: extracted parasitics, 5 % derates, one corner
a session. The layout runs are route-2 (RTL `f736f7b`, flow to the detailed
route), eco-3 (its ECO and fill, commit `5245455`), eco-4 (the third ECO
round, commit `49c9bcf`) and eco-5 (eco-4's final stage again, with the
placeholder pads' bond nets as special nets, commit `620471d`); signoff-7 is
the whole sign-off run on eco-4, and signoff-8 and signoff-9 (with the final
pending list, commit `0de614e`) the ones on eco-5, whose figures equal
signoff-7's. rebuild-1 (commit `037e85e`) made every stage again from an
empty build folder with `make signoff` and gave the same layout figures and the
same sign-off figures as signoff-8.

| target | required | measured | run |
|---|---|---|---|
| bank read latency, every reading requester and bank | fixed, at most 7 cycles | 5 cycles for all 16 pairs (S and L0 to banks 0 to 7); the input writer only writes | `make unit-bank_array`, commit f736f7b |
| worst read-path slack per bank (A_CLK to D4, D4 to X5), slow corner | positive | A_CLK to D4 +0.668 (bank 6) to +1.031 ns (bank 7); D4 to X5 +4.254 (bank 3) to +4.646 ns (bank 4); table in run record eco-4 | eco-4, flow's extraction (`flow/report_placement.tcl` with the SPEF) |
| throughput | at most 7.3 core cycles per complex sample | 7.2996 (no overflow, every packet equal to the model) | signoff-8 (bench) |
| single-channel search | at most 1,880 cycles | 1,293 | signoff-8 (bench) |
| line and branch coverage | 90 % | 99.19 % and 98.44 % | signoff-8 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff-8 |
| cells after synthesis | about 31,000 (ceiling 62,000) | 56,612, 52,925 without buffers (N_LANES = 1); sign-off's count of the same netlist 56,579 | route-2, signoff-8 (size) |
| standard-cell area, final | - | 1,042,164 um2; 859,886 um2 without tree buffers (74,487), repair buffers (105,740) and antenna diodes (2,052) | eco-4 (`scripts/cell_area.py`) |
| utilization (cells and banks over the core, keep-out included) | 53 % | 49.8 % at placement, 53.0 % final (1,042,164 um2 of cells and 1,200,819 um2 of banks on 4,228,452 um2) | route-2, eco-4 (`scripts/check_floorplan.py`) |
| core and die | square | core 2,056 um, die 2,819 um; 53 % of the final cells and banks gives a core of 2,057 um and, with the same pad ring, a die of 2,820 um | route-2, eco-4 |
| setup, slow corner | no negative slack | func +0.394 ns, shift +4.513 ns (flow's own extraction: +0.668 ns) | signoff-8, eco-4 |
| hold, fast corner | no negative slack | func +0.053 ns, shift +0.053 ns; slow corner +0.158 ns in both | signoff-8 |
| clocks: clock-pin slew, port skew | 150 ps; 2 % / 300 ps | all 19 items pass; worst clock slew 112.5 ps | signoff-8 |
| slew and capacitance | Liberty limits | met at every pin and corner but the MISO pad: 10.25 pF at the slow corner (10.24 typical and fast) against the 10 pF end of its tables | signoff-8 |
| crossings | every crossing listed and of its scheme | 6 of 6 pass | signoff-8 |
| power at the slow corner, workload run | - | 71.7 mW (internal 36.6, switching 35.0, leakage 0.09; clock network 25.7, pads 23.8) | signoff-8 |
| IR drop per rail | 3 % | 0.636 % VDD (6.87 mV), 0.644 % VSS (6.95 mV) | signoff-8 |
| routing | no overflow, no router violation | 0 overflow at global route; 0 router and 0 antenna violations after the ECO; 3.68 m of signal wire | route-2, eco-4 |
| DRC, LVS and antenna by the kit's decks | clean | DRC: no marker in the main, density and well decks (Activ 40.98 %, GatPoly 18.02 %, every window in range); the extra decks are left out as at a release, and pass with no marker in a run of their own on eco-5; LVS 26 of 26; antenna pass | signoff-8 |
| scan chains | 8, balanced within 1 %, shift on the final netlist | 8 chains of 831 cells; all shift in 831 cycles on the final routed netlist with typical-corner delays (`scripts/scan_flush.sh`) | eco-4, eco-5 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed: the MISO pad's load and one `tool:` row in `signoff/pending` | signoff-8, signoff-9, rebuild-1 |

Run time per stage on 6 threads, in rebuild-1 (`make signoff` from an empty
build folder, commit `037e85e`): synthesis 1 min 17 s, floorplan 16 s,
placement 6 min 23 s, clock tree and repair 1 min 52 s, shift-mode hold 36 s,
global route and repair 11 min, detailed route 67 min, ECO rounds of 45, 52
and 20 minutes, final report, GDS, seal ring and both fills 16 minutes; the
whole flow 3 h 41 min. The stages up to global route shared the machine with a
CI run; route-2 took 48 s for synthesis, 4 min 21 s for placement, 7 min 19 s
for global route and 56 min for the detailed route. The sign-off command took
30 minutes on 10 cores in rebuild-1 (22 minutes in signoff-5 to -7). The
machine's speed varies: rebuild-2 (commit `92754e6`) took 111 minutes for the
same detailed route and 76 and 84 minutes for the first two ECO rounds, with
equal results up to there (run record rebuild-2), so a whole `make signoff`
can take about 6 hours. The flow's thread count stays pinned at 6
(`NUM_CORES` in `flow/config.mk`), at which rebuild-1 and rebuild-2 gave equal
results; the sign-off command runs 12 checks at once (`SIGNOFF_JOBS`). An
attempt to repair the long nets before the detailed route, so that one
confined ECO round would do, did not get past the global route (run record
closure-1: the incremental reroute after the first split pass ran over
45 minutes); it is kept on branch `closure-flow`.

## What is closed and what is open

Closed: the specification and the bit-exact model, the RTL of every unit and
its benches, the top-level bench with the throughput and latency figures,
coverage and mutants in CI, constraints for both modes, the floorplan, pad
ring, power grid, scan, placement, clock tree, repair after global route,
routing, the three-round ECO, the seal ring and fill, and `make handoff` (GDS,
LEF, Liberty for slow, typical and fast each in a session of its own, netlist,
SPEF per corner, SDC per mode). `make signoff` rebuilds every stage and runs
the sign-off command, the floorplan check and the scan flush on the final
database, and now also the output bus against the forwarded clock with
unequal board loads (`flow/report_output_bus.tcl`: out_clk at 10 pF and the
data at 1 pF, and the reverse) and the four-state simulation of the final
netlist (`scripts/fourstate.py`). In signoff-8 every check passes but the two
listed below, and the scan chains shift on the final routed netlist.

Checks added since signoff-8, run so far only on development inputs: the
output-bus report on rebuild-2's routed database after its second ECO round,
with the flow's extraction, gave hold +7.433 ns at the fast corner and setup
+7.178 ns (data at 10 pF) and fails as it must when the data launch on
out_clk's own edge (`make output-bus-same-edge`); the four-state simulation
passes on the RTL (in `make test`) and on a netlist written from that
database, and fails on an RTL copy without out_valid's reset (verification
plan, section "Four-state simulation"); the reset sweeps of the unit benches
cover every cycle of each crossing's transfer with 0 misses (section "Reset
sweeps"). None of these has run on a final database of this commit: no
whole run of `make signoff` was made since signoff-8 and rebuild-1.

Open, each with its figure in `signoff/pending`:

* the MISO pad's load: the timer adds the pad pin's own capacitance (0.25 pF
  at the slow corner for `sg13g2_IOPadTriOut16mA`) to the board's 10 pF, and
  every tri-state and bidirectional pad of the kit has tables that end at
  10 pF and a pad pin of 0.16 to 0.37 pF, so no pad of the kit meets it while
  MISO goes to high impedance with CS_n high;
* `tool:` routing top layer: the check counts the bond pads' own TopMetal2
  pins of the 51 signal ports as nets above TopMetal1 (again with signoff
  1.6d on rebuild-2's routed database); `scripts/check_floorplan.py`
  ("routing layers", 0 signal nets above TopMetal1 on eco-5, FLOORPLAN PASS)
  stands in.

Left out and written down: the kit's extra DRC decks are not run in the
recorded sign-off (`[decks] extra_rules = false`, as at a release of a design
over 10,000 cells), because two of them run for over an hour on one core
each. A separate run of the DRC check with them (`extra_rules = true` in a
copy of the configuration, eco-5's GDS with both fills) passed with no marker
in 136 minutes (run record signoff-8). For simulation, sign-off takes a model of
`sg13g2_IOPadAnalog` with its ports and no function (`tb/models/`): the kit's
model joins its two pins both ways, which the flat netlist writes as a net
assigned to itself; no digital signal reaches these pads. Three mutants
survive, two of them in power-only logic and one in a reset synchroniser's
stage that no port shows (run record function-2).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, units, design review, model, verification and implementation notes, integration notes, bank timing and latency note |
| `rtl/` | SystemVerilog RTL, one module per file; top `duckweed_chip` |
| `model/` | bit-exact Python model, floating-point reference, channel simulator and the case generator |
| `tb/` | top-level testbench (`tb/duckweed_tb.sv`) and unit benches (`tb/unit/`) |
| `tests/cases/` | stimuli and expected packets written by `model/gen_cases.py` |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan, pad ring, power grid and constraints by mode |
| `scripts/` | the project's own measurement and check scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and
Python 3 with NumPy.

## Test command

    make test

It runs every unit bench, checks the committed test vectors against their
generator and the model against the transmitted symbols, runs
`signoff run signoff/duckweed_chip.toml --only lock,design,bench,coverage,mutants`,
runs the four-state simulation of the RTL (Icarus Verilog),
takes the chip through global placement and holds it to the floorplan and scan
targets (`scripts/check_floorplan.py`), runs `signoff run --early` on the
placed database, and shifts every scan chain through the placed netlist
(`scripts/scan_flush.sh`). It closes with a
line `checks: N passed, N failed`. `.ci/run` installs what is missing and runs
it.
