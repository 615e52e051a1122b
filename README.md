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

![Routed chip (run route-2)](runs/routed_2.png)

The picture is the routed chip of run route-2 after its ECO: the eight banks in
two columns at the north, the spine between them, the keep-out square at the
south-west corner and the pad ring. The design is **not signed off**.
The whole sign-off run on it (signoff-4) passes timing in both modes at every
corner, clocks, crossings, equivalence, LVS, the bench on RTL, coverage,
mutants and antenna; its DRC had not finished when this was written. What
remains open is listed in `signoff/pending` and below.

The RTL is frozen at commit `f736f7b` (see the specification, section "RTL
freeze"): every later RTL change names the report, finding or failing test
that calls for it.

## Targets and results

Each figure names the run that made it; the run table and the run records are
in `runs/`. Timing is sign-off's: extracted parasitics, 5 % derates, one corner
a session.

| target | required | measured | run |
|---|---|---|---|
| bank read latency, every reading requester and bank | fixed, at most 7 cycles | 5 cycles for all 16 pairs (S and L0 to banks 0 to 7); the input writer only writes | `make unit-bank_array`, commit f736f7b |
| worst read-path slack per bank (A_CLK to D4, D4 to X5), slow corner | positive | A_CLK to D4 +0.828 (bank 5) to +1.039 ns (bank 7); D4 to X5 +4.024 (bank 6) to +4.694 ns (bank 0); table in run record route-2 | route-2, flow's extraction (`flow/report_placement.tcl` with the SPEF) |
| throughput | at most 7.3 core cycles per complex sample | 7.2996 (no overflow, every packet equal to the model) | signoff-4 (bench) |
| single-channel search | at most 1,880 cycles | 1,293 | signoff-4 (bench) |
| line and branch coverage | 90 % | 99.19 % and 98.44 % | signoff-4 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff-4 |
| cells after synthesis | about 31,000 (ceiling 62,000) | 56,612, 52,925 without buffers (N_LANES = 1) | route-2 |
| standard-cell area, final | - | 1,033,978 um2; 914,476 um2 without tree buffers, repair buffers and antenna diodes | route-2 |
| utilization (cells and banks over the core, keep-out included) | 53 % | 49.8 % at placement, 52.9 % with tree and repair; the pads fix the die | route-2 |
| core and die | square | core 2,056 um, die 2,819 um; 53 % of the final cells and banks would give a core of 2,053 um | route-2 |
| setup, slow corner, both modes | no negative slack | met at every endpoint (flow's own extraction: +0.768 ns) | signoff-4, route-2 |
| hold, fast and slow corners, both modes | no negative slack | met at every endpoint (flow's own extraction, slow: +0.136 ns) | signoff-4, route-2 |
| clocks: clock-pin slew, port skew | 150 ps; 2 % / 300 ps | all 19 items pass | signoff-4 |
| slew and capacitance | Liberty limits | 34 pins of slew and 21 of capacitance over at the slow corner, on nets routed round the banks; MISO's pad at 10.24 pF of its 10 pF tables | signoff-4 |
| crossings | every crossing listed and of its scheme | 6 of 6 pass | signoff-4 |
| power at the slow corner, workload run | - | the power check passed in signoff-3; its figure was not kept, as that run was stopped before writing its report, and signoff-4's power run does not build (see the pending list) | signoff-3 |
| IR drop per rail | 3 % | 0.67 % VDD, 0.65 % VSS (before the ECO's second round and the placeholder pads' nets, which stop sign-off's power run) | signoff-3 |
| routing | no overflow, no router violation | 0 overflow; 0 router and 0 antenna violations after the ECO | route-2 |
| DRC and LVS by the kit's decks | clean | LVS 26 of 26 items pass; DRC: density (Activ 28.4 %, GatPoly 9.8 %, 7 Activ and 22 metal windows under 25 %) and 973 markers of the recommended pad-exit rule Pad.fR; the main and latch-up decks had not finished | signoff-4 |
| scan chains | 8, balanced within 1 %, shift on the final netlist | 8 chains of 831 cells; all shift in 831 cycles on the final routed netlist with typical-corner delays (`scripts/scan_flush.sh`) | route-2 |
| sign-off | SIGNOFF PASS | not signed off; open items in `signoff/pending` | signoff-4 |

Run time per stage on 6 threads (route-2): synthesis 48 s, floorplan 9 s,
placement 4 min 21 s, clock tree and repair 1 min 16 s, shift-mode hold about
1 min, global route and repair 7 min 19 s, detailed route 56 min, ECO two
rounds about 35 min, final report, GDS, seal ring and fill about 10 min. A
whole sign-off run takes over 90 minutes on 10 cores, most of it in the kit's
DRC decks.

## What is closed and what is open

Closed: the specification and the bit-exact model, the RTL of every unit and
its benches, the top-level bench with the throughput and latency figures,
coverage and mutants in CI, constraints for both modes, the floorplan, pad
ring, power grid, scan, placement, clock tree, repair after global route,
routing and the ECO stage, and `make handoff` (GDS, LEF, Liberty for slow,
typical and fast each in a session of its own, netlist, SPEF per corner, SDC
per mode). At sign-off (signoff-4), timing passes in both modes at all three
corners, as do clocks, crossings, equivalence, LVS, the RTL bench, the
gate-level bench on the synthesized netlist, antenna, the grid, placement and
the macros. The scan chains shift on the final routed netlist
(`scripts/scan_flush.sh`).

Open, each with its figure in `signoff/pending`: slew and capacitance at the
slow corner on nets that the router takes round the banks (three attempts,
best 31 pins of slew); the MISO pad's load beyond the tables of every
tri-state pad of the kit; the Activ, poly and metal density of the kit's fill
rules (the fill step leaves out Activ and poly, and the metal fill leaves the
routed logic short of 25 % in 800 um windows), and the recommended pad-exit
rule at every bond pad; and items where the sign-off command cannot serve the
chip as it stands (`tool:` rows): the bond
pads' own TopMetal2 pins counted as routing, for which
`scripts/check_floorplan.py` stands in; the power and IR runs and the
gate-level bench on the final netlist, which do not build once the front-end
placeholder pads are netted to their bond pads, as LVS needs (no own stand-in
is written for those yet; they passed in signoff-3 without those nets); and the
Liberty-view check, which counts those three analog nets as signal nets.
The DRC of signoff-4 had not finished when this was written, so
`runs/signoff.csv` is not yet recorded. Three mutants survive, two of them in
power-only logic and one in a reset synchroniser's stage that no port shows (run record
function-2).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, units, design review, model, verification and implementation notes |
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
takes the chip through global placement and holds it to the floorplan and scan
targets (`scripts/check_floorplan.py`), runs `signoff run --early` on the
placed database, and shifts every scan chain through the placed netlist
(`scripts/scan_flush.sh`). It closes with a
line `checks: N passed, N failed`. `.ci/run` installs what is missing and runs
it.
