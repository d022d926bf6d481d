# SECOND B0 ROUND OF THE FRONT END
# It reads the first round's routed database (b0_1) and writes b0.
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_switch.func.b0.sdc.

# FROZEN CLOCK TREE
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree core_clk

# PARASITICS OF CHANGED NETS
# Nets that repair adds or splits are estimated from their pins, and every other net keeps the
# extraction (EST-0027 otherwise takes them as bare pin loads).
est::set_parasitics_src placement

# REGISTER FILE CLOCK LEAVES AND OUTPUT PORTS
# As in the first round: the leaves keep their A0 wires, and A0 buffered every scan_out port.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# WHAT THE FIRST ROUND LEFT
# Once its nets were routed, 156 pins on 46 nets stayed over 110 ps and
# setup was -7.0 ps at SS, hold +0.7 ps at FF (runs/drp_switch_b0_3.rst).
# Of the 46 nets, 26 were routed by the round, on wires longer than repair's
# placement estimate; most of the others feed cells that the round sized up
# or are xbar_row output ports, whose nets the first round's sizing did not
# read. This round works on the routed wires: the drivers of nets over
# 100 ps change to SLVT, drivers of nets still over are sized up (output
# ports too, and no sized cell may push its own inputs over), and repair
# buffers what is left.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110
set eco_slew_size 1
set eco_slew_size_width 3.0

# SETUP BY THRESHOLD VOLTAGE
# Every cell on a path under 5 ps of setup slack changes to SLVT before the
# global router's session, which routes nothing again.
set eco_setup_vt_margin 5

# REPAIR MARGINS
# As in the first round.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 3

# ROUTING
# The first round's route ended after its 5th iteration with 52 markers,
# still falling (6,622, 1,112, 1,124, 215, 64, 52), at 27 GB; its three
# mending passes, which route the named nets again with the others held,
# went from 75 markers on routed nets to 47 and then 91, and the pins over
# the limit rose from 156 to 242. This round lets the router run to its
# 10th iteration.
set eco_route_end_iter 10
