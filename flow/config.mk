# Duckweed-DEMOD chip in OpenROAD-flow-scripts, settings by stage

export DESIGN_NAME = duckweed_chip
export DESIGN_NICKNAME = duckweed_chip
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist

# Sources, given by flow.mk
export VERILOG_FILES = $(RTL_FILES) $(FLOW_SCRIPTS)/cells/pad_blackbox.v
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/func.sdc

# Views: kit cells and pads from the platform, the SRAM from the kit
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(SRAM_MASTER).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(KIT_SRAM)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(KIT_SRAM)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform adds the pad views once a footprint script is set
export LOAD_ADDITIONAL_FILES = 1

# ABC would otherwise take input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# Runs
# Twelve threads: a run alone on the machine's 15 cores, with three left for
# the system and a report beside it. Results repeat only at one thread count.
export NUM_CORES = 12
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
# The sine tables are constant ROMs of 512 x 13 bits, which map to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan: die and core come from scripts/core_side.py through flow.mk
export DIE_AREA
export CORE_AREA
export KEEPOUT_SIDE
export CORRIDOR_HEIGHT = 80
export BACK_TO_BACK_GAP = 20
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/protect_cells.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
export SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
export SETUP_SLACK_MARGIN = 0.0

# Routing layers: signals up to TopMetal1, TopMetal2 for the grid alone
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree, routing and finishing
include $(FLOW_SCRIPTS)/route.mk
