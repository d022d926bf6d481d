source $::env(FLOW_LIB)/clock.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated as M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
clock_detach_macros fakeram_256x64 clk
