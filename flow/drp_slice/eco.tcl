# SRAM CLOCK LEAVES
# Each SRAM clock pin is at the far end of its macro, about 44 um from the
# rows. On M3 the leaf gave up to 95 ps at the pin; the two that routed on M5
# gave 53 ps.
set eco_leaf_nets clock_macro_*
set eco_leaf_layer M5
set eco_leaf_slew 70

# OUTPUT PORTS
# The scan chains are stitched after the ports are buffered, so the chain ends
# drive their scan_out ports directly.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# On M5 a leaf is about 20 ps faster than on M3 (21 against 38 to 41 ps at the
# slow corner), so each SRAM that it clocks captures 20 ps earlier. Paths into
# the SRAMs keep that much setup slack before the leaves are rerouted. Flat
# timing at the top reads hold inside the slice up to 6 ps worse than the
# slice alone.
set eco_slew_margin 10
set eco_setup_margin 20
set eco_hold_margin 6

