# FOURTH CLOSING ROUND OF THE TOP
# It reads the third round's routed database (a0_3) and writes a0. Timing
# sign-off of the third round (runs/civet_drp_eco_2.rst) read setup -5.3 ps
# at SS on 34 endpoints, all behind the core reset's fan-out from
# u_core_reset.logic_rst, and hold -0.5 ps at SS at one top flop's SI pin
# (from scan_in[25]) and -0.1 ps at FF at u_slice2/scan_in[7]. Repair in an
# incremental global-routing session stops with GRT-0703 on these databases,
# and another whole-level route moves slack again. This round therefore:
# - changes the cells of every path under 10 ps of setup slack to SLVT,
#   which routes nothing again;
# - puts two hold buffers in front of each of the two short pins; the
#   round's own timing reads them over 15 ps, since sign-off takes the input
#   port's budget from the clock at the port registers (0.489 ns at SS for
#   scan_in[25]);
# - runs no repair, and routes only the nets of the new buffers.
source [file join [file dirname [info script]] eco.tcl]
set eco_setup_vt_margin 10
set eco_repair 0
set eco_reroute_all 0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_hold_margin 0
set eco_hold_pin_margin 15
set eco_hold_pin_buffers 2
set eco_hold_pins [list {u_slice2/scan_in[7]} {g_lane[2].u_lane.g_entry[5].stored[19]$_DFF_P_/SI}]
