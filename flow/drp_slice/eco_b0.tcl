# B0 ROUND ON THE ROUTED A0 SLICE
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_slice.func.b0.sdc.

# FROZEN CLOCK TREE
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree core_clk

# PARASITICS OF CHANGED NETS
# The stage annotates every net from its own extraction. Without an estimate
# source the resizer takes each net that it adds or splits as a bare pin load
# (EST-0027), so hold and setup repair see those paths too fast. With
# placement as the source it estimates exactly those nets from their pins,
# and every other net keeps the extraction.
est::set_parasitics_src placement

# SRAM CLOCK LEAVES
# The leaves keep the M5 runs that A0 gave them. No net is matched, so the
# stage writes no new guides.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70

# OUTPUT PORTS
# A0 buffered every scan_out port, so no buffer is added.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# REPAIR MARGINS
# Untouched nets keep their wires, so a slew margin would only repair nets
# that already meet 110 ps (373 nets at 10% against 147 over the limit).
# Setup keeps 5 ps for the routed wires of the new nets, which repair knows
# only from placement, and no endpoint lies below that today. Flat timing of
# the A0 top reads hold inside every slice copy within 0.01 ps of the slice
# alone, so hold keeps 1 ps only, for nets that the router takes up again.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 1

# ROUTING
# Only the touched nets are routed again. Every other wire, clock and supply
# wires included, stays as A0 has it.
set eco_reroute_all 0
