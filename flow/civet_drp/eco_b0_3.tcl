# THIRD B0 ROUND OF THE TOP
# It reads the second round's routed database (b0_2) and writes b0. A
# partition's timing view gives each output one clock-to-output arc, its
# latest, so the round's own timing and sign-off with the views read hold on
# paths from a partition's outputs too well: after the second round on the
# earlier A0 top they read about +22 ps at five lane inputs behind u_slice0
# that flat timing read at up to -0.65 ps (runs/civet_drp_b0_2.rst). The
# make target therefore runs the flat-timing check on the second round's
# database with every partition's B0 netlist and SPEF inside, in both modes
# at SS and FF, and gives this round the endpoints that it read under 5 ps
# of hold (ECO_HOLD_PIN_FILE). Each pin of the top among them that flat
# timing read under 1 ps gets buffers for the slack that flat timing read,
# where its setup slack is at least 100 ps. The round runs no repair and
# routes only the new buffers' nets.

# FROZEN CLOCK TREES
source $::env(FLOW_LIB)/eco_freeze.tcl
eco_freeze_clock_tree {core_clk cfg_clk}

# PARASITICS OF CHANGED NETS
est::set_parasitics_src placement

# CLOCK LEAVES AND PORTS
# As in the first round.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# HOLD FROM FLAT TIMING
set eco_repair 0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_hold_margin 1
set eco_hold_pin_margin 1
set eco_hold_pin_file $::env(ECO_HOLD_PIN_FILE)

# ROUTING
# As in the second round.
set eco_route_end_iter 4
