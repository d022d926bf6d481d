source $::env(FLOW_LIB)/clock.tcl

# MACROS AND CLOCK GATES ONTO THE REGISTER TREE
clock_attach_macros core_clk
detailed_placement
clock_balance core_clk
clock_remove_idle_buffers core_clk

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair. The flow keeps scan_en
# free, as at the floorplan.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]

# Setup from scan_en is left out of repair. Sign-off holds it low in the
# functional mode and times it against the 10 ns shift clock.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF THE NEW CELLS
global_connect

# PORT NETS
source $::env(FLOW_LIB)/net_names.tcl
port_net_names
