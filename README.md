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

Release 1.0. Its layout, sign-off and hand-off views come from the release
run, release-1, at commit `5672665`; the release commit differs from that
commit only in documents and run records.

![Floorplan of the chip (run release-1, final database)](runs/chip_release_1.png)

The picture shows the eight banks in two columns at the north (blue), the
spine between them, the logic as cell density (green: the band under the
banks and the south-east block), the keep-out square at the south-west corner
(hatched) and the pad ring (signal pads orange, supply pads red, the three
front-end placeholders purple, bond pads grey). It was drawn by
`make chip-image` (`flow/chip_image.py`) from release-1's final database
(`6_final.odb`, commit `5672665`).

The design is **not signed off**, and stays so while rows remain in
`signoff/pending`. The release run (release-1, one `make signoff` from an
empty build folder) ends SIGNOFF OPEN, as signoff-10 and signoff-8 did on the
same layout, with one miss of the design's own, the MISO pad's load
(10.25 pF at the slow corner against the 10 pF end of the tables of every
tri-state pad of the kit), and one item where the sign-off command cannot
serve this chip (a `tool:` row). Every other check passes: timing in both
modes at every corner, clocks, crossings, constraints, slew, the kit's DRC
decks, LVS, antenna, power, IR drop, equivalence, the bench on RTL and on
both netlists, coverage and mutants. `make signoff` took 6 h 24 min, more
than twice the 3 hours aimed at, and two attempts to shorten it did not
succeed (section "Targets and results").

The RTL is frozen at commit `f736f7b` (see the specification, section "RTL
freeze"): every later RTL change names the report, finding or failing test
that calls for it. No RTL has changed since.

## Targets and results

Each figure names the run that made it; the run table and the run records are
in `runs/`. Timing is sign-off's: extracted parasitics, 5 % derates, one corner
a session. The final database is release-1's: every stage built by
`make signoff` from an empty build folder in a clean clone, started at commit
`469b9d7`, stopped once by a stop of the machine in the first ECO round and
resumed from its stamps at commit `5672665`, whose stage keys are the same
(run record release-1). Its sign-off run wrote `runs/signoff.csv`. Every
stage database equals rebuild-2's, on which signoff-10 ran, and its figures
equal those of signoff-10, signoff-8 on eco-5 (commit `620471d`) and
rebuild-1 (commit `037e85e`), the earlier whole runs. Other layout runs
named below are route-2 (RTL `f736f7b`, flow to the detailed route) and
eco-4 (the third ECO round, commit `49c9bcf`).

| target | required | measured | run |
|---|---|---|---|
| bank read latency, every reading requester and bank | fixed, at most 7 cycles | 5 cycles for all 16 pairs (S and L0 to banks 0 to 7); the input writer only writes (2 cycles) | `make unit-bank_array`, commit f736f7b |
| worst read-path slack per bank, slow corner | positive | request to macro +4.493 ns (bank 4), A_CLK to D4 +0.624 ns (bank 6), D4 to X5 +4.013 ns (bank 7); table below | release-1's extraction (`make bank-timing`), equal to signoff-10's |
| throughput | at most 7.3 core cycles per complex sample | 7.2996 (no overflow, every packet equal to the model) | release-1 (bench) |
| single-channel search | at most 1,880 cycles | 1,293 | release-1 (bench) |
| line and branch coverage | 90 % | 99.19 % and 98.44 % | signoff-8 (release-1: pass) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff-8 (release-1: pass) |
| cells after synthesis | about 31,000 (ceiling 62,000) | 56,612, 52,925 without buffers (N_LANES = 1); sign-off's count of the same netlist 56,579 | route-2, release-1 (size) |
| standard-cell area, final | - | 1,042,164 um2 (release-1); 859,886 um2 without tree buffers (74,487), repair buffers (105,740) and antenna diodes (2,052) in eco-4, whose area is the same | release-1, eco-4 (`scripts/cell_area.py`) |
| utilization (cells and banks over the core, keep-out included) | 53 % | 49.8 % at placement, 53.0 % final (1,042,164 um2 of cells and 1,200,819 um2 of banks on 4,228,452 um2) | route-2, release-1 (`scripts/check_floorplan.py`) |
| core and die | square; die area at most 7,952,400 um2 | core 2,056 um, die 2,819 um (7,946,761 um2); 53 % of the final cells and banks gives a core of 2,057 um and, with the same pad ring, a die of 2,820 um | release-1 (goals) |
| setup, slow corner | no negative slack | func +0.394 ns, shift +4.513 ns | release-1 (shift: signoff-8; release-1's slack check passes all 36 items) |
| hold, fast corner | no negative slack | func +0.053 ns, shift +0.053 ns; slow corner +0.158 ns in both | release-1 (func), signoff-8 |
| clocks: clock-pin slew, port skew | 150 ps; 2 % / 300 ps | all 19 items pass (release-1); worst clock slew 112.5 ps (signoff-8) | release-1, signoff-8 |
| slew and capacitance | Liberty limits | met at every pin and corner but the MISO pad: 10.25 pF at the slow corner (10.24 typical and fast) against the 10 pF end of its tables | release-1 |
| crossings | every crossing listed and of its scheme | 6 of 6 pass | release-1 |
| power at the slow corner, workload run | - | 71.7 mW (release-1); internal 36.6, switching 35.0, leakage 0.09; clock network 25.7, pads 23.8 (signoff-8) | release-1, signoff-8 |
| IR drop per rail | 3 % | 0.636 % VDD (6.87 mV), 0.644 % VSS (6.95 mV); release-1 passes | signoff-8, release-1 |
| routing | no overflow, no router violation | 0 overflow at global route; 0 router and 0 antenna violations after the ECO; 3.68 m of signal wire | release-1 |
| DRC, LVS and antenna by the kit's decks | clean | DRC: no marker in the main, density and well decks (Activ 40.98 %, GatPoly 18.02 %, every window in range); the extra decks are left out as at a release, and pass with no marker in a run of their own on eco-5 (signoff-8); LVS 26 of 26; antenna pass | release-1 |
| scan chains | 8, balanced within 1 %, shift on the final netlist | 8 chains of 831 cells; all shift in 831 cycles on the final routed netlist with typical-corner delays (`scripts/scan_flush.sh`) | release-1 (`make signoff`) |
| output bus, unequal board loads | no negative slack | out_clk at 10 pF and data at 1 pF: hold +7.443 ns fast, +6.640 ns slow; data at 10 pF: setup +7.151 ns slow (`flow/report_output_bus.tcl`) | release-1's extraction (`make signoff`) |
| control outputs known after reset (four-state) | 0 or 1 | every control output from reset cycle 1 on RTL and final netlist; scan outputs once the chains are loaded | release-1 (`make signoff`), `make test` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed and the lock check, not applicable in the clone's folder, passed in a run of its own: the MISO pad's load and one `tool:` row in `signoff/pending` | release-1 (as signoff-10, signoff-8, signoff-9, rebuild-1) |


Worst slack of each bank's read path in its three parts at the slow corner,
and hold at the macro's inputs at the fast corner, in ns, from release-1's
extraction of the final database, line for line as in signoff-10's (bank
timing and latency note):

| bank | request to macro | A_CLK to D4 | D4 to X5 | hold at macro (fast) |
|---|---|---|---|---|
| 0 | +5.270 | +0.894 | +4.387 | +0.109 |
| 1 | +5.733 | +1.004 | +4.364 | +0.138 |
| 2 | +4.868 | +0.873 | +4.266 | +0.149 |
| 3 | +5.509 | +0.873 | +4.016 | +0.137 |
| 4 | +4.493 | +0.628 | +4.429 | +0.096 |
| 5 | +5.688 | +0.820 | +4.181 | +0.088 |
| 6 | +5.296 | +0.624 | +4.104 | +0.077 |
| 7 | +5.426 | +1.022 | +4.013 | +0.059 |

Every reading requester (the search and lane 0) reads every bank in 5 core
cycles from registered request to registered data, and the input writer's
write reaches the macro's pins in 2 (`make unit-bank_array`).

Run time of the release run, release-1, at 12 threads for every flow stage
(`NUM_CORES` in `flow/config.mk`) and 12 checks at once for the sign-off
command (`SIGNOFF_JOBS`), on this machine's 15 cores: synthesis 2 min 14 s,
floorplan 10 s, global placement 8 min 28 s, resize and detailed placement
1 min 55 s, clock tree and repair 2 min 54 s, global route and repair
12 min 13 s, detailed route 71 min 37 s, ECO rounds of 65 min 39 s,
80 min 33 s and 25 min 30 s, final stage (report, GDS, seal ring and both
fills) 30 min 57 s; the flow in 5 h 4 min. The sign-off command took
57 minutes, the project's own checks after it 24 (the scan flush 17), and
`make handoff` 5. `make signoff` took 6 h 24 min and `make handoff` 5 min, more
than twice the 3 hours aimed at. The run was stopped once, in the first ECO
round, by a stop of the machine, and resumed from its stamps; the lost part
of that round is not counted (run record release-1). The 6-thread times of
rebuild-1 and rebuild-2 are in their run records; the detailed route is the
stage that the threads serve (111 minutes at 6 in rebuild-2), while the ECO
rounds gained little (76 and 84 minutes at 6 against 66 and 81 at 12).

Three attempts have gone at repairing the long nets before the detailed
route, so that one confined ECO round of at most 50 drivers would do.
closure-1 stopped in the global route's incremental reroute after the first
split pass (run record closure-1, branch `closure-flow`). closure-2 routed the
chip again in full after each split pass (branch `closure-flow-2`): the stage
ended, but after 2 h 43 min, with 1,842 tracks of overflow and 163 drivers
above 240 fF or 1.9 ns on the global routes (run record closure-2). closure-3
found the cause: the platform's layer capacitance, which reads Metal5 at less
than half the extraction's value, so the repair at global route read the long
nets at two thirds of their extracted load. With the layer capacitance fitted
to the extraction and the repair held to the ECO's bars, trial-2's detailed
route left 59 drivers for the ECO, against release-1's 229; with the long
nets that the repair leaves split in a session of their own after the global
route (branch `closure-flow-3`), trial-5's left 45, which meets the aim. The
flow runs that session and a confined ECO. In the release run, release-2,
the round listed 51 drivers in its second attempt, one above the aim, and
85 in its third, whose split session routes the whole chip again after the
split; the third attempt's round left one register at 340.8 fF against its
300 fF, so the ECO stage now runs a second confined round on the first
one's extraction. The repair's buffers and delay cells came to 106,175 um2
in the third attempt, more than release-1's 105,740 um2 (95,385 um2 without
its tree's dummy loads), since the repair at global route, held to the
ECO's bars with 40 % in reserve, places the buffers that the ECO rounds
placed before. The flow to the final database took 2 h 13 min at 12
threads, the ECO round 33 minutes of it, against release-1's 5 h 4 min and
171 minutes (run record release-2).

Release 1.1, on the same RTL, is built by a flow changed since release 1.0:
the clock tree is built for its loads (run record tree-1), the repair at
global route uses the calibrated layer capacitance and the long nets it
leaves are split before the detailed route, with a confined ECO
(closure-3), the core is sized from a full run's final cell area in steps
of about 0.2 points of utilization (`scripts/core_side.py`,
`flow/cell_area.toml`: core 2,037.60 x 2,037.42 um, die 2,800 um, against
release-1's 2,056.32 um and 2,819 um), and the scan_out pads are held low
by test_mode in function. Its release run, release-2, from a clean clone
with an empty build folder, has had three attempts. The second ended
SIGNOFF FAIL on three items (two scan links after synchroniser first
stages, slew at 256 antenna diodes on test_mode's net, shift-mode hold),
each fixed in the flow. The third ended SIGNOFF OPEN, every check passing
but the two that pending rows keep open, with these figures: the clock network at 12.09 mW (release-1:
25.70), the workload at 57.48 mW (71.71; acceptance at most 58.60 mW with
this clock saving), setup +0.496 ns, hold +0.061 ns at the fast corner in
both modes, clock-pin slew 77.6 ps and utilization 52.98 %. But under the
capacitance items that the MISO row keeps open it also has bank 2's
`read_data[36]` register driving 340.8 fF at the slow corner against
300 fF, which no row explains, so it is not released. The run was resumed
a fourth time from its route stage with the ECO's second round, which
repaired that register: the sign-off's capacitance items hold the MISO pad
alone (its other checks had not ended when this was written). The figures
above remain release-1's until a release-2 attempt passes.

## What is closed and what is open

Closed: the specification and the bit-exact model, the RTL of every unit and
its benches, the top-level bench with the throughput and latency figures,
coverage and mutants in CI, constraints for both modes, the floorplan, pad
ring, power grid, scan, placement, clock tree, repair after global route,
routing, the ECO (three rounds in release-1, confined rounds in the flow since), the seal ring and fill, and `make handoff` (GDS,
LEF, Liberty for slow, typical and fast each in a session of its own, netlist,
SPEF per corner, SDC per mode). `make signoff` rebuilds every stage and runs
the sign-off command, the floorplan check and the scan flush on the final
database, and now also the output bus against the forwarded clock with
unequal board loads (`flow/report_output_bus.tcl`: out_clk at 10 pF and the
data at 1 pF, and the reverse) and the four-state simulation of the final
netlist (`scripts/fourstate.py`). In the release run (release-1) every check
passes but the two listed below, and on its final database the scan chains
shift, the output bus passes with unequal loads (hold +7.443 ns at the fast
corner with out_clk at 10 pF and the data at 1 pF, and
`make output-bus-same-edge` fails as it must, hold -1.067 ns), and the
four-state simulation of the final netlist passes.
The reset sweeps of the unit benches cover every cycle of each crossing's
transfer with 0 misses (verification plan, section "Reset sweeps"), and the
four-state simulation of the RTL runs in `make test`. `make handoff` built
all 12 files from release-1's final database in 305 s (run record
release-1).

Open, each with its figure in `signoff/pending`:

* the MISO pad's load: the timer adds the pad pin's own capacitance (0.25 pF
  at the slow corner for `sg13g2_IOPadTriOut16mA`) to the board's 10 pF, and
  every tri-state and bidirectional pad of the kit has tables that end at
  10 pF and a pad pin of 0.16 to 0.37 pF, so no pad of the kit meets it while
  MISO goes to high impedance with CS_n high;
* `tool:` routing top layer: the check counts the bond pads' own TopMetal2
  pins of the 51 signal ports as nets above TopMetal1 (again with signoff
  1.6d in release-1); `scripts/check_floorplan.py` ("routing layers",
  0 signal nets above TopMetal1 on the final database, FLOORPLAN PASS in
  release-1) stands in.

Open for release 1.1, from its release run so far (run record release-2):
the sign-off of the fourth attempt, whose ECO's second round repaired the
third attempt's capacitance miss at bank 2's `read_data[36]` register; the
ECO's aim of one confined round of at most 50 drivers (best 45 in trial-5;
51 and 85 in release-2's second and third attempts); the repair's buffers
and delay cells, not below release-1's. Bank 6's A_CLK, 0.218 ns before
its D4 registers' mean at the slow corner in the second attempt, is 0.121 ns
before it in the third, and every bank is within the specification's 0.2 ns
at both corners there.

Left out and written down: the kit's extra DRC decks are not run in the
recorded sign-off (`[decks] extra_rules = false`, as at a release of a design
over 10,000 cells), because two of them run for over an hour on one core
each. A separate run of the DRC check with them (`extra_rules = true` in a
copy of the configuration, eco-5's GDS with both fills) passed with no marker
in 136 minutes (run record signoff-8). For simulation, sign-off takes a model of
`sg13g2_IOPadAnalog` with its ports and no function (`tb/models/`): the kit's
model joins its two pins both ways, which the flat netlist writes as a net
assigned to itself; no digital signal reaches these pads. Three mutants
survive sign-off's mutant run, which uses the top-level bench (run record
function-2): two in power-only logic (the rotator's operand enable, the
detector's clock-gate enable), and one in the output domain's reset
synchroniser (its first stage never reset). The out_if unit bench now fails
on the third (verification plan, section "Reset sweeps"); the top-level bench
and the four-state simulation do not.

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
