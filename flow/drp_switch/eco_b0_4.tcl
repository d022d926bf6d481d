# FOURTH B0 ROUND OF THE FRONT END
# It reads the third round's routed database (b0_3) and writes b0_4.
# The third round (3 cells added, 3 sized up, 90 nets routed) left 18 pins
# on 5 nets over 110 ps, with routing, DRC, slack and frozen passing in
# sign-off (runs/drp_switch_b0_4.rst). Three of the five are driven by
# BUFx12 and BUFx12f SLVT cells that switch fast and reach two or three
# loads at up to 127.5 ps over a long wire, the same in every round: no
# larger driver mends them, and repair, which estimates the wire, leaves
# them. Each such net gets a repeater halfway to its far loads, as on the
# front end's third A0 round; the other nets are sized up or repaired as
# in the rounds before.
source [file join [file dirname [info script]] eco_b0_2.tcl]
set eco_wire_repeater BUFx12f_ASAP7_75t_SL
