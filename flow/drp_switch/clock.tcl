source $::env(FLOW_LIB)/clock.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated as M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS
clock_detach_macros fakeregfile_64x64 rclk
clock_detach_macros fakeregfile_64x64 wclk
