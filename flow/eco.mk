# Metal-only ECO on the base's final database: make eco-metal [ECO=lock_lost]
# Read after flow/flow.mk, whose base stages, folders and ORFS call it uses.
#
# The patch eco/ECO.patch changes a copy of the sources in the ECO's own
# folder; rtl/ and tb/ stay as they are, so the base's stage keys, which hold
# rtl/'s content, never see the change and the base is never rebuilt with it.
# Each ECO stage is keyed on the content of its own inputs and on the base's
# final stage key, and reruns when either changes.

ECO ?= lock_lost
ECO_PATCH = eco/$(ECO).patch
ECO_DIR = $(abspath $(BUILD)/eco/$(ECO))
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_SRC = $(ECO_DIR)/src
ECO_WORK = $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/duckweed_chip/base
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/duckweed_chip/base
# The base: by default this checkout's own final stage, built first if need
# be. Once rtl/ carries the change, the base is a build of its release commit
# in a checkout of its own, named by ECO_BASE_CHIP and taken as it stands:
# its final stamp, which holds its whole content key, keys the ECO stages.
ECO_BASE_CHIP ?= $(CHIP_DIR)
ifeq ($(abspath $(ECO_BASE_CHIP)),$(CHIP_DIR))
ECO_BASE_STAMP = $(STAMPS)/final-$(FINAL_HASH)
ECO_BASE_KEY = $(FINAL_HASH)
else
ECO_BASE_STAMP =
ECO_BASE_KEY = $(notdir $(wildcard $(ECO_BASE_CHIP)/stamps/final-*))
endif
ECO_BASE_DB = $(abspath $(ECO_BASE_CHIP))/6_final.odb
ECO_BASE_SYNTH = $(abspath $(ECO_BASE_CHIP))/synth.v
ECO_FLOORPLAN = $(abspath $(ECO_BASE_CHIP))/floorplan.env
ECO_FLOORPLAN_ARGS = $$(cat $(ECO_FLOORPLAN))

# The copy takes every file that the design and bench read
ECO_SOURCE_FILES = $(shell find rtl tb tests/cases doc model -type f -not -name '*.pyc' | LC_ALL=C sort) design.json
ECO_RTL_FILES = $(ECO_SRC)/rtl/duckweed_pkg.sv \
  $(filter-out $(ECO_SRC)/rtl/duckweed_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_WORK)

ECO_SOURCE_HASH = $(call content_hash,$(ECO),$(ECO_PATCH) scripts/eco_source.py $(ECO_SOURCE_FILES))
ECO_SYNTH_HASH = $(call content_hash,$(ECO_SOURCE_HASH),flow/config.mk flow/sdc/func.sdc flow/cells/pad_blackbox.v)
ECO_MAP_HASH = $(call content_hash,$(ECO_SYNTH_HASH) $(ECO_BASE_KEY),scripts/eco_diff.py scripts/eco_map.py \
  scripts/eco_access.py scripts/eco_splice.py scripts/eco_netlist.py flow/spare_mix.tsv)
ECO_APPLY_HASH = $(call content_hash,$(ECO_MAP_HASH),scripts/eco_apply.py)
ECO_ROUTE_HASH = $(call content_hash,$(ECO_APPLY_HASH),flow/eco_route.tcl scripts/eco_hold_nets.py flow/fastroute.tcl \
  scripts/eco_splice.py $(GLOBAL_ROUTE_INPUTS) $(ROUTE_INPUTS))
ECO_FINAL_HASH = $(call content_hash,$(ECO_ROUTE_HASH),$(FINAL_INPUTS))

.PHONY: eco-source eco-synth eco-map eco-apply eco-route eco-final eco-timing eco-signoff eco-metal
eco-source: $(ECO_STAMPS)/source-$(ECO_SOURCE_HASH)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH)
eco-map: $(ECO_STAMPS)/map-$(ECO_MAP_HASH)
eco-apply: $(ECO_STAMPS)/apply-$(ECO_APPLY_HASH)
eco-route: $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
eco-final: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)

# eco_restamp,STAGES: drop the ECO's own older stamps of these stages
define eco_restamp
	@mkdir -p $(ECO_STAMPS)
	@rm -f $(addprefix $(ECO_STAMPS)/,$(addsuffix -*,$(1)))
	@touch $@
endef
ECO_STAGES = source synth map apply route final timing

$(ECO_STAMPS)/source-%:
	rm -rf $(ECO_SRC)
	$(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_SRC)
	$(call eco_restamp,$(ECO_STAGES))

# The release's synthesis, on the patched copy, in the ECO's own ORFS folder
$(ECO_STAMPS)/synth-%: | $(ECO_STAMPS)/source-$(ECO_SOURCE_HASH)
	$(ECO_ORFS) RTL_FILES="$(ECO_RTL_FILES)" clean_synth
	$(ECO_ORFS) RTL_FILES="$(ECO_RTL_FILES)" synth
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/synth.v
	cp $(ECO_WORK)/reports/ihp-sg13g2/duckweed_chip/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt
	$(call eco_restamp,$(filter-out source,$(ECO_STAGES)))

# Changed registers and outputs, by module, and the plan that builds their
# new logic in spare cells: the cones of the changed design are cut at nets
# that the base database already has with the same function, and what is left
# is mapped onto the spares' masters near its loads (scripts/eco_map.py).
# A spare is taken only if every access point of its pins is clear of the
# base's other wiring (scripts/eco_access.py, map/pin_access.tsv); only where
# no near spare passes are the held signal nets over one released.
# The base's final stage comes first; its key holds rtl/, which the patch
# leaves alone.
$(ECO_STAMPS)/map-%: | $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH) $(ECO_BASE_STAMP)
	$(PYTHON) scripts/eco_diff.py --base $(ECO_BASE_SYNTH) --changed $(ECO_DIR)/synth.v \
	  --prove $(ECO_DIR)/diff_proof --out $(ECO_DIR)/diff.json
	$(OPENROAD) -python -no_splash -exit scripts/eco_map.py --base $(ECO_BASE_SYNTH) \
	  --changed $(ECO_DIR)/synth.v --diff $(ECO_DIR)/diff.json --db $(ECO_BASE_DB) --mix flow/spare_mix.tsv \
	  --work $(ECO_DIR)/map --out $(ECO_DIR)/plan.json 2>&1 | tee $(ECO_DIR)/map.log; test $${PIPESTATUS[0]} -eq 0
	$(call eco_restamp,$(filter-out source synth,$(ECO_STAGES)))

# The plan on a copy of the base database: spares rewired, no cell added,
# moved, resized or removed, the patched logic proved equal to the changed
# netlist's; the changed nets' old wiring is removed for the router
$(ECO_STAMPS)/apply-%: | $(ECO_STAMPS)/map-$(ECO_MAP_HASH)
	$(OPENROAD) -python -no_splash -exit scripts/eco_apply.py --plan $(ECO_DIR)/plan.json --db $(ECO_BASE_DB) \
	  --out $(ECO_DIR)/patched.odb --nets $(ECO_DIR)/changed_nets.txt --released $(ECO_DIR)/released_nets.txt \
	  --report $(ECO_DIR)/apply.json \
	  --work $(ECO_DIR)/apply 2>&1 | tee $(ECO_DIR)/apply.log; test $${PIPESTATUS[0]} -eq 0
	$(call eco_restamp,$(filter-out source synth map,$(ECO_STAGES)))

# The changed nets and the held nets that the plan released over spare pins,
# every other wire held as special wiring in a scratch session
# (flow/eco_route.tcl); antennas by layer changes only, since no diode can be
# added. The nets rerouted against the base are counted as the sign-off's
# frozen check counts them.
$(ECO_STAMPS)/route-%: | $(ECO_STAMPS)/apply-$(ECO_APPLY_HASH)
	eval ECO_INPUT_DB=$(ECO_DIR)/patched.odb ECO_CHANGED_NETS=$(ECO_DIR)/changed_nets.txt \
	  ECO_RELEASED_NETS=$(ECO_DIR)/released_nets.txt ECO_BASE_DB=$(ECO_BASE_DB) \
	  ECO_OUTPUT_DB=$(ECO_DIR)/routed.odb ECO_WORK_DIR=$(ECO_DIR)/route \
	  $(ECO_ORFS) $(ECO_FLOORPLAN_ARGS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=6_eco_route
	cp $(ECO_LOGS)/6_eco_route.log $(ECO_DIR)/route.log
	$(call eco_restamp,route final timing)

# Final report and GDS of the patched database, after the wire-order check
# of the base's final stage (flow/wire_order.tcl), then seal ring and fill as
# for the base: the fill of the base layers (Activ, GatPoly) depends on the
# cells alone and comes out as the base's, the metal fill follows the new wires
$(ECO_STAMPS)/final-%: | $(ECO_STAMPS)/route-$(ECO_ROUTE_HASH)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/routed.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(abspath $(ECO_BASE_CHIP))/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(abspath $(ECO_BASE_CHIP))/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call wire_order,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_DIR))
	eval $(ECO_ORFS) $(ECO_FLOORPLAN_ARGS) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/
	$(call seal_and_fill,$(ECO_RESULTS)/6_final.gds,$(ECO_DIR),$(ECO_FLOORPLAN))
	$(call eco_restamp,final timing)

# The whole patched chip in both modes at every corner, one session each,
# on its own extraction, before the sign-off is started
ECO_CORNER_LIBS = $(if $(filter fast,$(1)),$(FAST_LIBS),$(if $(filter typ,$(1)),$(TYP_LIBS),$(SLOW_LIBS)))
eco-timing: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  CORNER_NAME=$$corner CORNER_LIBS="$$(case $$corner in slow) echo '$(SLOW_LIBS)';; typ) echo '$(TYP_LIBS)';; \
	  fast) echo '$(FAST_LIBS)';; esac)" PATH_DELAY=$$(test $$corner = fast && echo min || echo max) \
	  STAGE_DB=$(ECO_DIR)/6_final.odb EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SDC=$(abspath flow/sdc)/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -exit -threads 2 flow/report_corner.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING STA' \
	  > $(ECO_DIR)/timing_$${mode}_$$corner.txt || status=1; \
	  echo "$$mode: $$(grep -h '^setup:\|^hold:' $(ECO_DIR)/timing_$${mode}_$$corner.txt | tr '\n' ' ')"; \
	done; done; exit $$status

# Sign-off of the metal-only release: the patched design, bench and netlist,
# with the frozen check against the base's final database
ECO_SIGNOFF_ARGS ?=
eco-signoff: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
	status=0; \
	signoff run signoff/duckweed_chip_metal.toml -D eco=$(ECO) -D base=$(ECO_BASE_CHIP) -j $(SIGNOFF_JOBS) \
	  $(ECO_SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/pending_scope.py $(BUILD)/signoff/duckweed_chip_metal/report.json || status=1; \
	exit $$status

eco-metal: eco-timing eco-signoff
