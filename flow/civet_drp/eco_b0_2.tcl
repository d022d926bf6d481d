# SECOND B0 ROUND OF THE TOP
# It reads the first round's routed database (b0_1) and writes b0. The B0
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

# WHAT THE FIRST ROUND LEFT
# Sign-off of the first round (runs/civet_drp_b0_2.rst) read setup met, and:
# - 26 pins over 110 ps at SS, up to 119.7 ps, and 28 at FF, up to 127.4 ps,
#   most of them on the inputs of one cluster of cells that the round did
#   not touch, whose nets rose with the round's new wires beside them;
# - hold -1.3 ps at FF at u_input.beat_number[0] behind s_axis_tvalid, the
#   one named endpoint that the round left alone, since its setup slack was
#   under 100 ps;
# - one short on M2 between net23719, from the new repair buffer wire23752,
#   and a leaf of the gated core_clk tree, whose held M2 wire runs over the
#   buffer's output pin; the three mending passes routed net23719 again and
#   kept the short.
# This round repairs the slew on the routed wires as the first round did on
# A0's: the drivers of nets over 100 ps change to SLVT, drivers of nets still
# over are sized up where the larger cell fits in place, and repair buffers
# what is left. Its own edits (eco_b0_2_edits.tcl) move the buffer and put a
# hold buffer at the endpoint.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110
set eco_slew_size 1
set eco_slew_size_width 3.0
set eco_slew_size_margin 10
set eco_slew_size_in_place 1
set eco_edit_script [file join [file dirname [info script]] eco_b0_2_edits.tcl]

# SETUP BY THRESHOLD VOLTAGE
# Every cell on a path under 5 ps of setup slack changes to SLVT before the
# global router's session, which routes nothing again.
set eco_setup_vt_margin 5

# REPAIR MARGINS
# As in the first round: hold buffers were 9.92% of the top's cell area at A0,
# against the 10% that the specification allows.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# The first round's route met 20 markers after its 4th iteration and 16 after
# its 5th, the first stubborn-tile pass, which took it from 23 to 44 GB. This
# round's route ends after its 4th iteration; the mending passes take the
# markers that stay.
set eco_route_end_iter 4
