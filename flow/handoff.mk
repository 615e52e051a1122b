# Hand-off views of the final chip: GDS, LEF, Liberty and SPEF by corner,
# netlist, and SDC by mode

HANDOFF_DIR ?= $(CHIP_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# The views follow the final stage's stamp, so every final run renews them.
# HANDOFF_NO_DEPS=1 takes the final database as it stands in CHIP_DIR, for a
# folder that holds that database alone.
ifeq ($(HANDOFF_NO_DEPS),1)
HANDOFF_FINAL := $(CHIP_DIR)/6_final.odb $(CHIP_DIR)/6_final.gds
else
HANDOFF_FINAL := $(STAMPS)/final-$(FINAL_HASH)
endif

# Libraries by corner
# The kit's SRAM has no view at -40 C, so its fast corner is the one at -55 C.
KIT_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT_SRAM)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_IO)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(KIT_SRAM)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT_SRAM)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib

HANDOFF_VIEW_SCRIPT = flow/handoff_view.tcl
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# One OpenROAD session: $(1) view, $(2) log name, $(3) further settings
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=$(1) FINAL_DB=$(CHIP_DIR)/6_final.odb OUTPUT=$@ $(3) \
	  $(OPENROAD) -no_splash -exit -threads 4 $(HANDOFF_VIEW_SCRIPT) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff-gds: $(HANDOFF_DIR)/duckweed_chip.gds
handoff-lef: $(HANDOFF_DIR)/duckweed_chip.lef
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/duckweed_chip_$(corner).lib)
handoff-netlist: $(HANDOFF_DIR)/duckweed_chip.v $(HANDOFF_DIR)/duckweed_chip_pwr.v
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/duckweed_chip_$(corner).spef)
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/duckweed_chip_$(mode).sdc)

# GDS with the kit's seal ring and metal fill, as the final stage wrote it
$(HANDOFF_DIR)/duckweed_chip.gds: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(CHIP_DIR)/6_final.gds $@

$(HANDOFF_DIR)/duckweed_chip.lef: $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT)
	$(call handoff_session,lef,lef)

$(HANDOFF_DIR)/duckweed_chip.v: $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT)
	$(call handoff_session,netlist,netlist,SUPPLY_PINS=0)

$(HANDOFF_DIR)/duckweed_chip_pwr.v: $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT)
	$(call handoff_session,netlist,netlist_pwr,SUPPLY_PINS=1)

# Capacitance of each corner against the kit's nominal extraction rules
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ = 1.0
HANDOFF_CAP_SCALE_fast = 0.88
$(HANDOFF_DIR)/duckweed_chip_%.spef: $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT) flow/handoff.mk
	$(call handoff_session,spef,spef_$*,EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CAP_SCALE=$(HANDOFF_CAP_SCALE_$*))

# Timing models in functional mode, each from its corner's SPEF
HANDOFF_FUNC_SDC = $(abspath flow/sdc/func.sdc)
$(HANDOFF_DIR)/duckweed_chip_%.lib: $(HANDOFF_DIR)/duckweed_chip_%.spef flow/sdc/func.sdc $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT)
	$(call handoff_session,liberty,liberty_$*,CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" SDC=$(HANDOFF_FUNC_SDC) SPEF=$<)

# Constraints by mode, as the timer reads them on the final database; the
# library cells that they name come from the slow corner.
$(HANDOFF_DIR)/duckweed_chip_%.sdc: flow/sdc/%.sdc $(HANDOFF_FINAL) $(HANDOFF_VIEW_SCRIPT)
	$(call handoff_session,sdc,sdc_$*,CORNER_LIBS="$(HANDOFF_LIBS_slow)" SDC=$(abspath $<))
