# SECOND CLOSING ROUND OF THE TOP
# It reads the first round's routed database (a0_1) and writes a0. The
# first round kept 18 scan outputs short of setup and 48 pins over the slew
# limit, all on the partitions' scan port nets, which ran up the rowless
# channels between the slices to ports on the north and south edges
# (runs/civet_drp_eco_1.rst). This round moves those ports to the channels'
# ends (eco_scan_ports.tcl, the pin plan of scan_pins.tcl), and buffers
# every long hop along a path through the rows.
source [file join [file dirname [info script]] eco.tcl]
set eco_edit_script [file join [file dirname [info script]] eco_scan_ports.tcl]

# LONG HOPS
# In the first round, 47 of the 48 pins over the limit sat on hops of 99
# to 266 um round the partitions on this grid, and the 48th (164.9 ps) on a
# 71 um hop from a port buffer to its port, which the new pin plan takes
# away. Hops of over 90 um get repeaters at most 45 um apart.
set eco_hop_repeater BUFx6f_ASAP7_75t_L
set eco_hop_limit 90
set eco_hop_step 45
set eco_hop_grid 2.16

# REPAIR MARGINS
# The first round's hold repair left +8.0 ps at FF in its own timing, and
# sign-off read +3.7 ps; its hold buffers take 9.81% of the cell area,
# against the target of under 10%. This round's hold margin is 5 ps, which
# leaves every kept path alone and repairs the new ones. Slew and setup keep
# the first round's 10 ps.
set eco_hold_margin 5

# HOLD AT THE PARTITIONS' SCAN INPUTS
# A first run of this round left 27 partition scan_in pins up to 33.4 ps
# short of hold, on nets from the moved input ports, where repair added no
# buffer (RSZ-0064). Each gets BUFx2 cells in front of its pin, counted at
# 8 ps each (the cell gives about 10 ps at FF with its short wire).
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8

# GLOBAL ROUTING
# Repair in an incremental global-routing session stopped with GRT-0703 on
# the first round's database, with or without this round's changes. The
# round therefore routes the whole top globally again once its cells are
# placed (78 seconds in the top's route stage), and every wire in detail, as
# the first round did.
set eco_global_route 1
