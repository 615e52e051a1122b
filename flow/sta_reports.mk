# Timing reports of a routed database beside sign-off: output bus and bank read paths

# The final database and the parasitics that the sign-off command extracts
# from it, one SPEF per corner in its run folder. Neither target builds them.
DB ?= $(CHIP_DIR)/6_final.odb
SIGNOFF_PARASITICS = build/signoff/duckweed_chip/parasitics
SPEF_SLOW ?= $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
SPEF_FAST ?= $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# Libraries of the sign-off's corners, with the kit's pad views as in its configuration
STA_ENV = DB=$(abspath $(DB)) SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)) \
  SLOW_LIBS="$(HANDOFF_LIBS_slow)" FAST_LIBS="$(HANDOFF_LIBS_fast)"

.PHONY: output-bus output-bus-same-edge bank-timing

# output_bus_run,SDC,LOG,STATUS: the report's exit status is tested against STATUS
# The report runs one session per corner and load case itself, two threads each.
define output_bus_run
	@mkdir -p $(CHIP_DIR)
	$(STA_ENV) SDC=$(abspath $(1)) $(OPENROAD) -no_splash -exit -threads 1 flow/report_output_bus.tcl 2>&1 \
	  | tee $(CHIP_DIR)/$(2); test $${PIPESTATUS[0]} $(3)
endef

# Output bus with unequal board loads: make output-bus [DB=...] [SPEF_SLOW=...] [SPEF_FAST=...]
output-bus:
	$(call output_bus_run,flow/sdc/func.sdc,output_bus.txt,-eq 0)

# Bad input: the output registers launched on out_clk's own edge, the case
# that the one-cycle offset of out_clk_int removes. Hold at the data pins must
# then fail with out_clk at 10 pF and the data light, and the target passes
# only when the report fails for that reason.
SAME_EDGE_SDC = $(CHIP_DIR)/func_same_edge.sdc
output-bus-same-edge:
	@mkdir -p $(CHIP_DIR)
	sed '/-name out_clk_int /s/-edges {3 7 11}/-edges {1 5 9}/' flow/sdc/func.sdc > $(SAME_EDGE_SDC)
	! cmp -s flow/sdc/func.sdc $(SAME_EDGE_SDC)
	$(call output_bus_run,$(SAME_EDGE_SDC),output_bus_same_edge.txt,-ne 0)
	tail -1 $(CHIP_DIR)/output_bus_same_edge.txt | grep -qx 'OUTPUT BUS FAIL'
	grep -q '^case fast corner, out_clk 10 pF, data 1 pF: hold -' $(CHIP_DIR)/output_bus_same_edge.txt

# Read path of each bank, one corner: make bank-timing CORNER=slow|fast [DB=...] [SPEF_SLOW=...] [SPEF_FAST=...]
bank-timing:
	@test "$(CORNER)" = slow -o "$(CORNER)" = fast || { echo "bank-timing: CORNER is slow or fast"; exit 1; }
	@mkdir -p $(CHIP_DIR)
	$(STA_ENV) CORNER=$(CORNER) SRAM_MASTER=$(SRAM_MASTER) SDC=$(abspath flow/sdc/func.sdc) \
	  $(OPENROAD) -no_splash -exit -threads 2 flow/report_banks.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(CHIP_DIR)/bank_timing_$(CORNER).txt; test $${PIPESTATUS[0]} -eq 0
