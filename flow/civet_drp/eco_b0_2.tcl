# SECOND B0 ROUND OF THE TOP
# It reads the first round's routed database (b0_1) and writes b0_2. The B0
# constraints come from LEVEL_SDC, which the make target points at
# sdc/civet_drp.func.b0.sdc; the partitions are read through their B0 views.
# On the earlier A0 top, the first round's new wires raised the slew of nets
# beside them that it had not touched (26 pins over 110 ps at SS, up to
# 119.7 ps, runs/civet_drp_b0_2.rst), and the make target carries the nets
# that the first round's check named into this round's route (ECO_CARRY).
# This round repairs slew, setup and hold again on the first round's routed
# wires, as the first did on A0's.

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

# SLOW DRIVERS
# The drivers of nets over 100 ps change to SLVT, drivers of nets still over
# are sized up where the larger cell fits in place, and repair buffers what
# is left.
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

# HOLD AT THE LOADS THAT REPAIR LEAVES
# As in the first round.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_hold_pin_margin 1

# REPAIR MARGINS
# As in the first round: hold buffers are near their share of the cell area.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# The first round's route on the earlier A0 top went from 23 to 44 GB in its
# first stubborn-tile pass, its 5th iteration; this round's route ends after
# its 4th, and the mending passes take the markers that stay.
set eco_route_end_iter 4
