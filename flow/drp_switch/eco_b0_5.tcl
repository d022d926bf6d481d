# FIFTH B0 ROUND OF THE FRONT END
# It reads the fourth round's routed database (b0_4) and writes b0.
# The fourth round (3 repeaters on long wires, 1 driver sized up, 1 buffer,
# 52 nets routed) left 4 pins on 2 nets over 110 ps, up to 120.0 ps: an
# OR5x1 net and a BUFx2 net that it did not route, whose slew rose with the
# nets routed beside them (runs/drp_switch_b0_4.rst). This round repeats the
# fourth on its wires.
source [file join [file dirname [info script]] eco_b0_4.tcl]
