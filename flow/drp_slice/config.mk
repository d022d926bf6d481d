LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export FLOW_LIB := $(PROJECT_DIR)/flow/lib

export DESIGN_NAME = drp_slice
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/drp_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/drp_slice*.sv)) \
                       $(PROJECT_DIR)/rtl/drp_sram_256x64.sv \
                       $(PROJECT_DIR)/rtl/drp_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/sdc/drp_slice.func.sdc
export LEVEL_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map and the ABC pass inside synth give slower logic on ASAP7
# at this size, so both are off and the flow's own ABC step maps everything.
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# The macro placer checks even fixed macros with this halo against the core,
# and its 10 um default does not fit the switch core.
export MACRO_PLACE_HALO = 2.16 2.16
# Half a pin channel, so the channels between macros hold no row.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_LIB)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export SCAN_CHAIN_LIMIT = 300

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_grt.tcl
