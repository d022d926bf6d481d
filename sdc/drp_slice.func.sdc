# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Functional mode holds scan_en low, which leaves the clock gates to their enables and the flops on D.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table SRAMs have only a typical view, so they are derated by 10 percent.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# LIMITS
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# DRIVERS AND LOADS
# The top buffers every partition pin, so inputs are driven by a BUFx4 and outputs see 4 fF (a buffer input
# and about 20 um of wire). The abstract for the top is written without drivers, because write_timing_model
# would add the clock driver's delay to every arc and the top adds its own.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# BOUNDARY BUDGETS
# Every boundary signal leaves a flop on one side and enters a flop on the other, with the top wire between.
# Of the 909 ps period, 27 ps is setup uncertainty. Each partition keeps 300 ps on its own side (clock to
# output and wire to the pin, or pin to flop and setup), which leaves 282 ps for the top wire. So every
# partition port sees 582 ps outside, on inputs and outputs alike.
set boundary_in [get_ports {core_rst xbar_valid* xbar_code* xbar_row* ctl_epoch_advance rec_credit*}]
set boundary_out [get_ports {xbar_credit* ctl_done rec_valid* rec_data*}]
set_input_delay {*}$core_clock -max 582 $boundary_in
set_input_delay {*}$core_clock -min 0 $boundary_in
set_output_delay {*}$core_clock -max 582 $boundary_out
set_output_delay {*}$core_clock -min 0 $boundary_out

# SCAN
# The chain ends are ordinary flops in this mode. The top passes them straight to its own ports, which have
# 450 ps outside, so 132 ps is left for the top wire here.
set_input_delay {*}$core_clock -max 582 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 582 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# scan_en is held by case analysis in this mode. The implementation flow frees it, so that the scan
# paths get hold repair. The top passes it from its port with no outside delay, so the boundary budget
# covers the top wire with a wide margin.
set_input_delay {*}$core_clock -max 582 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
