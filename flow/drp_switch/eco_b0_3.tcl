# THIRD B0 ROUND OF THE FRONT END
# It reads the second round's routed database (b0_2) and writes b0_3.
# The second round (3 SLVT swaps, 12 drivers sized up in place, 16 cells
# added, 193 nets routed with the first round's 38 marked nets) left 38 pins
# over 110 ps, setup +6.8 ps at SS, hold +2.9 ps at FF and 81 markers on
# routed nets (runs/drp_switch_b0_4.rst). This round repeats it on the
# second round's wires, with the second round's marked nets.
source [file join [file dirname [info script]] eco_b0_2.tcl]
