source $::env(FLOW_LIB)/clock.tcl

# MACRO CLOCKS ONTO THE REGISTER TREE
clock_attach_macros

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair. The flow keeps scan_en
# free, as at the floorplan.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
