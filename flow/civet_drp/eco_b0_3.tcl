# THIRD B0 ROUND OF THE TOP
# It reads the second round's routed database (b0_2) and writes b0. The B0
# constraints come from LEVEL_SDC, which the make target points at
# sdc/civet_drp.func.b0.sdc; the partitions are read through their B0 views.

# FROZEN CLOCK TREES
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree {core_clk cfg_clk}

# PARASITICS OF CHANGED NETS
est::set_parasitics_src placement

# CLOCK LEAVES AND PORTS
# As in the first round.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# WHAT THE SECOND ROUND LEFT
# Sign-off of the second round passed its slack, electrical and routing
# groups, with the partitions read through their B0 views. Flat timing of
# the B0 top, with every partition's netlist and parasitics inside, read
# hold at FF 0.65 ps short at most on five of the top's lane input flops,
# g_lane[0].u_lane.in_data[14], [20], [9], [25] and [29], each behind a
# rec_data flop of u_slice0, and under 1 ps on three more
# (runs/civet_drp_b0_2.rst). The views read those paths about 2 ps slower
# than the flat netlist, so repair did not see them. This round's own edits
# (eco_b0_3_edits.tcl) put one hold buffer in front of each of the eight
# pins; repair runs with the second round's margins, which the second round
# left met.
set eco_edit_script [file join [file dirname [info script]] eco_b0_3_edits.tcl]

# REPAIR MARGINS
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# As in the second round.
set eco_route_end_iter 4
