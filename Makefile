# Duckweed-DEMOD build and test entry points
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
VERILATOR ?= verilator
JOBS ?= 8

UNITS := $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*.f))

.PHONY: all test unit regress cases cases-check model-check function early scan-flush signoff clean \
  topmetal2-cases topmetal2-floorplan

all: test

# the test command of the README: every check runs, the totals close the log
CHECKS := unit regress cases-check model-check fourstate-rtl function flow-ci early scan-flush \
  topmetal2-cases topmetal2-floorplan

test:
	scripts/run_checks.sh $(CHECKS)

# test vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# unit benches: tb/unit/NAME.f lists the RTL and the bench NAME_tb
unit: $(addprefix unit-,$(UNITS))

unit-%: tb/unit/%.f FORCE
	@mkdir -p $(BUILD)/unit/$*
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $*_tb -Mdir $(BUILD)/unit/$* -f $< -o $*_tb >$(BUILD)/unit/$*/build.log 2>&1 \
	  || { tail -40 $(BUILD)/unit/$*/build.log; exit 1; }
	$(BUILD)/unit/$*/$*_tb | tee $(BUILD)/unit/$*/run.log
	@grep -v '^- ' $(BUILD)/unit/$*/run.log | tail -1 | grep -qx 'BENCH PASS'

# regression benches: tb/regress/NAME_tb.sv on the chip's RTL and the kit's
# pad, cell and SRAM models, with assertions on; each run must end with BENCH
# PASS and print no error of the simulator (a failed assertion stops the run)
REGRESS := $(patsubst tb/regress/%_tb.sv,%,$(wildcard tb/regress/*_tb.sv))
REGRESS_JOBS ?= 4
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REGRESS_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/models/sg13g2_IOPadAnalog.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# plusargs of each run, one word a run; a bench without a list runs once with +seed=1
REGRESS_RUNS_early_arrival := +case=early_arrival
REGRESS_RUNS_lost_samples := +loss=control +loss=cut +case=loss_drift
REGRESS_RUNS_cut_frames := +case=cut_frames
REGRESS_RUNS_wide_spread := +case=wide_spread_a +case=wide_spread_b +case=wide_spread_c +case=wide_spread_c_drift
REGRESS_RUNS_long_loss := +loss=control:14:long_loss_1 +loss=control:19:long_loss_2 +loss=control:20:long_loss_3 \
  +loss=stretch:25:long_loss_2 +loss=stretch:54:long_loss_3
REGRESS_RUNS_first_arrival := +loss=32:first_arrival_1 +loss=32:first_arrival_2 +loss=32:first_arrival_3 \
  +loss=31:first_arrival_1 +loss=30:first_arrival_1
REGRESS_RUNS_signal_loss := +loss=slip:5:wide_spread_a +loss=slip:5:wide_spread_b +loss=slip:7:wide_spread_c \
  +loss=lock:12:long_loss_1

regress: $(addprefix regress-,$(REGRESS))

# The kit's analog pad model is replaced by the project's (listed first, so
# the duplicate is ignored), and its input pads drive a chip input from an
# inout pin, which Verilator reports as ASSIGNIN.
regress-%: tb/regress/%_tb.sv tb/regress/chip_ports.svh FORCE
	@mkdir -p $(BUILD)/regress/$*
	$(VERILATOR) --binary --timing --assert -j $(REGRESS_JOBS) --output-split 5000 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-MODDUP \
	  --top-module $*_tb -Mdir $(BUILD)/regress/$* +incdir+tb/regress \
	  $< $(REGRESS_SOURCES) -o $*_tb >$(BUILD)/regress/$*/build.log 2>&1 \
	  || { tail -40 $(BUILD)/regress/$*/build.log; exit 1; }
	status=0; \
	for run in $(or $(REGRESS_RUNS_$*),+seed=1); do \
	  log=$(BUILD)/regress/$*/run_$${run//[^A-Za-z0-9_]/_}.log; \
	  echo "=== $* $$run"; \
	  $(BUILD)/regress/$*/$*_tb $$run +period_ns=8.51 >$$log 2>&1; \
	  grep -v '^- ' $$log | tail -3; \
	  { grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q '%Error' $$log; } \
	    || { echo "FAIL $* $$run (log $$log)"; status=1; }; \
	done; \
	exit $$status

# committed vectors equal a fresh run of their generator
cases-check:
	rm -rf $(BUILD)/cases && $(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x pending_scope -x topmetal2_space.txt tests/cases $(BUILD)/cases

model-check:
	$(PYTHON) model/check_model.py

# sign-off of the sources: lock, design, bench, coverage and mutants
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/duckweed_chip.toml --only $(SIGNOFF_FUNCTION)

# constraints and exceptions in every mode and corner on the placed chip
early: global_place
	signoff run signoff/duckweed_chip.toml --early $(BUILD)/chip/global_place.odb

# TopMetal2 space beside wide lines (the kit's rule TM2.bR), judged by the
# project's deck signoff/decks/topmetal2_space.drc, which the sign-off's DRC
# check also runs on the final GDS. The case layouts hold lines that must and
# must not give markers; the target passes only when each gets its verdict.
topmetal2-cases:
	rm -rf $(BUILD)/topmetal2/cases
	$(PYTHON) scripts/topmetal2_drc.py --case tests/cases/topmetal2_space.txt --run-dir $(BUILD)/topmetal2/cases

# The same rule on the floorplan's supply ring, straps and pad connections
topmetal2-floorplan: floorplan
	rm -rf $(BUILD)/topmetal2/floorplan && mkdir -p $(BUILD)/topmetal2/floorplan
	$(OPENROAD) -python -no_splash -exit scripts/topmetal2_boxes.py $(CHIP_DIR)/floorplan.odb \
	  $(BUILD)/topmetal2/floorplan/boxes.txt
	$(PYTHON) scripts/topmetal2_drc.py --case $(BUILD)/topmetal2/floorplan/boxes.txt --run-dir $(BUILD)/topmetal2/floorplan

# every scan chain shifts through the placed netlist
scan-flush: global_place
	scripts/scan_flush.sh $(BUILD)/chip/global_place.odb $(BUILD)/chip/floorplan.env

# Physical flow, reports beside sign-off, picture and four-state simulation
-include flow/flow.mk
include flow/sta_reports.mk flow/image.mk tb/fourstate/fourstate.mk

# The whole sign-off from a clean checkout: every stage to the final GDS, the
# ECO included, then the sign-off command and the project's own checks (each
# pin row of the pending list covers its one pin alone; on the final database
# floorplan, keep-out, spare cells, routing layers and chains; spare-cell
# coverage; scan flush with the routed delays; the output bus with unequal
# board loads on sign-off's extraction; the four-state simulation of the final
# netlist).
# Each part runs even when an earlier one fails, and the target fails when
# any did. make signoff SIGNOFF_ARGS=--record
# The sign-off command runs 12 checks at once; the flow keeps its pinned thread count.
# The recipe calls no sub-make, so that make -n only prints it.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 12
signoff: final $(HANDOFF_DIR)/duckweed_chip.v
	status=0; \
	signoff run signoff/duckweed_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/pending_scope.py $(BUILD)/signoff/duckweed_chip/report.json || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(CHIP_DIR)/6_final.odb --final \
	  --env $(CHIP_DIR)/floorplan.env --chains 8 --log $(CHIP_DIR)/check_floorplan_final.log || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/spare_coverage.py $(CHIP_DIR)/6_final.odb --mix flow/spare_mix.tsv \
	  > $(CHIP_DIR)/spare_coverage.txt 2>&1 || status=1; \
	tail -1 $(CHIP_DIR)/spare_coverage.txt; \
	SCAN_FLUSH_DIR=$(BUILD)/scan_final scripts/scan_flush.sh $(CHIP_DIR)/6_final.odb $(CHIP_DIR)/floorplan.env || status=1; \
	$(STA_ENV) SDC=$(abspath flow/sdc/func.sdc) $(OPENROAD) -no_splash -exit -threads 1 flow/report_output_bus.tcl \
	  > $(CHIP_DIR)/output_bus.txt 2>&1 || status=1; \
	tail -1 $(CHIP_DIR)/output_bus.txt; \
	$(PYTHON) scripts/fourstate.py netlist $(HANDOFF_DIR)/duckweed_chip.v --work $(FOURSTATE_DIR)/netlist || status=1; \
	exit $$status


FORCE:

clean:
	rm -rf $(BUILD)/unit $(BUILD)/regress
