# B0 ROUND ON THE ROUTED A0 FRONT END
# The B0 constraints come from LEVEL_SDC, which the make target points at
# sdc/drp_switch.func.b0.sdc.

# FROZEN CLOCK TREE
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree core_clk

# PARASITICS OF CHANGED NETS
# Nets that repair adds or splits are estimated from their pins, and every other net keeps the
# extraction (EST-0027 otherwise takes them as bare pin loads).
est::set_parasitics_src placement

# REGISTER FILE CLOCK LEAVES
# The leaves keep their A0 wires, so no net is matched.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70

# OUTPUT PORTS
# A0 buffered every scan_out port.
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# SLOW DRIVERS
# Before the round 1,482 pins on 327 nets are over 110 ps. A first start,
# with repair alone, added 480 cells and resized 88, and had 2,059 nets to
# route among 30,047 held wires; it was stopped in its route when memory ran
# short (runs/drp_switch_b0_1.rst). As on the slice's second B0 round, the
# drivers of every net over 100 ps first change to SLVT, which routes
# nothing again, and repair buffers only what stays over.
set eco_slew_vt 1
set eco_slew_vt_limit 100
set eco_slew_limit 110

# REPAIR MARGINS
# Untouched wires are not routed again, so no slew margin is kept. Setup keeps 5 ps for the routed
# wires of new nets, which repair knows only from placement. Flat timing at the top reads hold inside a
# partition up to 6 ps worse than the partition alone.
set eco_slew_margin 0
set eco_setup_margin 5
set eco_hold_margin 6
