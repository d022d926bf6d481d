# B0 ROUND ON THE ROUTED A0 TOP
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/civet_drp.func.b0.sdc. The partitions are read through their B0 views.

# FROZEN CLOCK TREES
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree {core_clk cfg_clk}

# PARASITICS OF CHANGED NETS
est::set_parasitics_src placement

# CLOCK LEAVES AND PORTS
# The top has no SRAM of its own. Every scan_out port is driven through a port buffer.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Hold at the partitions' pins comes from their views, which flat timing reads up to 6 ps worse.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 6
