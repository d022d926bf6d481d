LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export FLOW_LIB := $(PROJECT_DIR)/flow/lib
export VIEW_DIR ?= $(PROJECT_DIR)/build/views

export DESIGN_NAME = civet_drp
export PLATFORM = asap7

# SOURCES
# The partitions are hard macros here. Synthesis reads only their module headers, which the make rule
# copies out of their RTL, because yosys-slang turns the generate variables of a black-boxed body into
# parameters that the abstract's Liberty cell lacks.
export PARTITION_PORTS ?= $(PROJECT_DIR)/build/civet_drp/partition_ports.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/drp_pkg.sv \
                       $(PROJECT_DIR)/rtl/civet_drp.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/drp_top_*.sv)) \
                       $(PROJECT_DIR)/rtl/drp_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/drp_clock_gate.sv \
                       $(PARTITION_PORTS)
export SDC_FILE ?= $(PROJECT_DIR)/sdc/civet_drp.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# PARTITION VIEWS
export ADDITIONAL_LEFS = $(VIEW_DIR)/drp_slice.lef $(VIEW_DIR)/drp_switch.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/drp_slice_slow.lib $(VIEW_DIR)/drp_switch_slow.lib

# The partitions' GDS are those of their closing ECO, merged into the top's.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/drp_slice/results/asap7/drp_slice/a0/6_final.gds \
                        $(PROJECT_DIR)/build/drp_switch/results/asap7/drp_switch/a0/6_final.gds
# The front end's register files have no layout of their own, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/drp_slice_slow.lib $(VIEW_DIR)/drp_switch_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/drp_slice_fast.lib $(VIEW_DIR)/drp_switch_fast.lib
# The top's own typical view (make top-handoff) reads the partitions' typical views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEW_DIR)/drp_slice_typical.lib $(VIEW_DIR)/drp_switch_typical.lib
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_LIB)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_check.tcl

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export SCAN_CHAIN_LIMIT = 300

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_grt.tcl

