# FIRST CLOSING ROUND OF THE TOP
# It reads the routed base database and writes a0_1. The top has no SRAM of
# its own, so no clock leaf is matched. The scan_out ports are driven from
# the last flop of each top chain or from a partition's scan_out, and each
# gets a port buffer.
set eco_leaf_nets {}
set eco_leaf_layer M5
set eco_leaf_slew 70
set eco_buffered_ports scan_out*
set eco_port_buffer BUFx2_ASAP7_75t_L

# USEFUL SKEW
# On the top's routed base and after its first round, the worst path runs
# from s_axis_tvalid across the whole top through repeaters that repair has
# placed already, while every path from its endpoint u_sequencer.state[0]
# has over 300 ps to spare (runs/civet_drp_eco_5.rst). Every register under
# 5 ps of setup (after the threshold-voltage swaps of a round that makes
# them) whose outputs keep 100 ps gets a later clock from one or two BUFx4
# cells in front of its clock pin, counted at 25 ps a cell (a BUFx4 beside
# the register gave 20.4 to 28.2 ps at SS), to 20 ps of slack. The 20 ps
# cover what repair then loses on the data path: with 10 ps, the second
# round's repair buffered the path's long first wire for its slew, which cost
# it 10.8 ps, and its route read -1.3 ps at u_sequencer.state[0] and -0.5 ps
# at a register of the input stage that the rule had left to repair. The
# register's clock stays within 40 ps after the mean, 5.45 ps inside the
# port skew that sign-off allows, each buffer counted at 30 ps for it, which
# leaves u_sequencer.state[0], at the mean, one buffer. The input stage's
# registers stand about 21 ps before the mean, and dozens of them end paths
# from the stream inputs within 5 ps of zero: with only those under 0 ps
# taken, each round left another of them short (-1.0, then -1.5 ps), so every
# one under 5 ps is taken, up to 32 registers.
set eco_edit_script [file join [file dirname [info script]] eco_skew.tcl]
set eco_skew_buffer BUFx4_ASAP7_75t_L
set eco_skew_slack 5
set eco_skew_target 20
set eco_skew_step 25
set eco_skew_step_late 30
set eco_skew_window 40
set eco_skew_max_buffers 2
set eco_skew_out_margin 100
set eco_skew_max_registers 32
# A register keeps the hold slack that its buffers cost and 5 ps more, the
# hold margin of this round's repair (below), so that the later clock needs
# no hold buffer.
set eco_skew_hold_margin 5

# LONG DATA WIRES
# The same path's first wire, 125 um from the west strip along the north
# channel, reached its load at 194 ps of slew from a driver at 11 ps, and
# repair split it with a BUFx16f of regular threshold voltage, which cost
# the path 10.8 ps. Such a wire gets an SLVT BUFx12f halfway instead, before
# repair (the ECO stage's long-data-wire step).
set eco_wire_repeater BUFx12f_ASAP7_75t_SL

# LATE PORT REGISTERS
# The base flow's tree clocks three registers of the record lanes up to
# 54.7 ps after the mean, over the port skew that sign-off allows (the first
# round's database read the same, runs/civet_drp_eco_5.rst); each port
# register over 40 ps moves to the nearest clock net of its own ungated tree
# within 40 um that reads within 30 ps of the mean (eco_skew.tcl).
# A register with no such leaf near it is driven, with its leaf's input, by a
# buffer of its own beside it (an SLVT BUFx4f, for two or three sinks).
# Each clock's window keeps 5.45 ps inside its port skew (5% of the period):
# 40 ps for core_clk and 85 ps for cfg_clk, whose reset synchronizer's first
# stage, at 64.4 ps, the fifth make signoff's first round moved while one
# window served both.
set eco_port_window {core_clk 40 cfg_clk 85}
set eco_port_reach 40
set eco_port_clock_buffer BUFx4f_ASAP7_75t_SL

# SLOW CLOCK LEAVES
# The east clock group's leaf buffers read up to 81.4 ps of input slew at SS
# on the routed base and 83.0 ps after a first round without this step, over
# the 80 ps of the clock-slew check: each clock buffer over 75 ps is pulled
# toward its driver (the ECO stage), and its nets are routed again with the
# changed ones.
set eco_clock_pull_slew 75

# REPAIR MARGINS
# The new nets are known to repair from placement only, and every wire is
# routed again (below), which moved the front end's slack by up to 20 ps,
# mostly on new nets; slew and setup keep 10 ps. The hold buffers are near
# their share of the cell area (9.92% on the top of the earlier base flow,
# against under 10%), so hold keeps 5 ps.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 5

# HOLD AT THE LOADS THAT REPAIR LEAVES
# Repair leaves some endpoints under its margin with no buffer added
# (RSZ-0064), on nets from input ports among them; each gets BUFx2 cells in
# front of its pin, counted at 8 ps each (the cell gives about 10 ps at FF
# with its short wire).
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8

# PARASITICS OF CHANGED NETS
# Without an estimate source the resizer takes each net that it adds or
# splits as a bare pin load (EST-0027), so repair sees those paths too fast:
# the front end's first round repaired setup to +11 ps and read -24.3 ps
# once its new nets were routed. With placement as the source it estimates
# exactly those nets from their pins, and every other net keeps the
# extraction.
est::set_parasitics_src placement

# ROUTING
# A0 freezes nothing. Repair in an incremental global-routing session
# stopped with GRT-0703 (no route segment at a pin position) on the top's
# databases whose wires had all been routed again, and on the front end's,
# so the round routes the whole top globally again once its cells are
# placed, and every wire in detail (the base flow's detailed route took 79
# minutes and 22 GB on 8 threads).
set eco_reroute_all 1
set eco_global_route 1
# Setup repair removes no buffer, so that the repeaters of the steps above
# stay (flow/lib/eco.tcl).
set eco_keep_buffers 1
