# THIRD CLOSING ROUND OF THE TOP
# It reads the second round's routed database (a0_2) and writes a0. Sign-off
# of the second round (runs/civet_drp_eco_2.rst) left:
# - setup -23.2 ps at SS on 3 endpoints, u_input.lanes_taken[7] to
#   u_sequencer.state[0], a path that crosses the top from the west strip to
#   the east region and took six of the second round's hop repeaters;
# - hold -9.3 ps at FF on 5 partition scan_in pins behind moved ports, where
#   the round's own timing read -4.1 ps;
# - 2 scan_en pins at 161.6 ps;
# - 8 scan_in ports joined to their partition pins with no buffer.
source [file join [file dirname [info script]] eco.tcl]

# INPUT PORTS
set eco_buffered_inputs scan_in*

# HOLD AT THE PARTITIONS' SCAN INPUTS
# Sign-off read these pins about 5 ps worse than the round's own timing, so
# they get buffers up to 10 ps in the round's timing. Repair keeps its 5 ps
# everywhere else, as in the second round.
set eco_hold_margin 5
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_hold_pin_margin 10
set eco_hold_pins {u_slice*/scan_in* u_switch/scan_in*}

# ROUTING
# A first start with an incremental route stopped in repair with GRT-0703, as
# the second round's first start did, so this round too routes the whole top
# globally again once its cells are placed, and every wire in detail.
set eco_reroute_all 1
set eco_global_route 1
