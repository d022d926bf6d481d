# SECOND B0 ROUND OF THE FRONT END
# It reads the first round's routed database (b0_1) and writes b0_2.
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
# Once its nets were routed, 138 pins on 24 nets stayed over 110 ps, setup
# was +7.0 ps at SS and hold -0.7 ps at FF on one endpoint, and the router's
# check named 100 markers on routed nets (runs/drp_switch_b0_4.rst). Of the
# 24 nets, 15 were routed by the round, on wires longer than repair's
# placement estimate; the others kept their wires and rose with their new
# neighbours or loads. This round works on the routed wires, as the first
# did on A0's: the drivers of nets over 100 ps change to SLVT, drivers of
# nets still over are sized up where the larger cell fits in place, and
# repair buffers what is left. The first round touched 967 instances of the
# 1,314 that the budget allows, its 729 SLVT swaps among them, so this round
# swaps from 100 ps, not 90.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110
set eco_slew_size 1
set eco_slew_size_width 3.0
set eco_slew_size_margin 10
set eco_slew_size_in_place 1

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
# As in the first round: the route ends after its 6th iteration, since its
# 7th, the first stubborn-tile pass, was killed at 49 GB on the front end.
# The make target gives this round the first round's marked nets too.
set eco_route_end_iter 6
