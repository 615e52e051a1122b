# Duckweed-DEMOD build and test entry points
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
VERILATOR ?= verilator
JOBS ?= 8

UNITS := $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*.f))

.PHONY: all test unit cases cases-check model-check function early scan-flush signoff clean

all: test

# the test command of the README: every check runs, the totals close the log
CHECKS := unit cases-check model-check fourstate-rtl function flow-ci early scan-flush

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

# committed vectors equal a fresh run of their generator
cases-check:
	rm -rf $(BUILD)/cases && $(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x pending_scope tests/cases $(BUILD)/cases

model-check:
	$(PYTHON) model/check_model.py

# sign-off of the sources: lock, design, bench, coverage and mutants
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/duckweed_chip.toml --only $(SIGNOFF_FUNCTION)

# constraints and exceptions in every mode and corner on the placed chip
early: global_place
	signoff run signoff/duckweed_chip.toml --early $(BUILD)/chip/global_place.odb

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
	rm -rf $(BUILD)/unit
