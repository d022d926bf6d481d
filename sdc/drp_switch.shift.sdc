# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Shift mode holds scan_en high, which opens every clock gate and puts the flops on their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue register files have only a typical view, so they are derated by 10 percent.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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

# SCAN
# The top gives its scan ports 4000 ps outside at the shift period. Up to 1000 ps more is allowed for the top
# wire between those ports and this partition.
set_input_delay {*}$core_clock -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# scan_en is held by case analysis in this mode. It keeps the budget of the other scan ports, as in the
# functional constraints, where the implementation flow frees it.
set_input_delay {*}$core_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# BOUNDARY PORTS
# The boundary paths still reach the D pins of the scan flops. They keep their functional budgets, which the
# shift period meets with a wide margin.
set boundary_in [get_ports {core_rst beat_valid beat_code* beat_keep* beat_index* xbar_credit*}]
set boundary_out [get_ports {beat_credit xbar_valid* xbar_code* xbar_row*}]
set_input_delay {*}$core_clock -max 582 $boundary_in
set_input_delay {*}$core_clock -min 0 $boundary_in
set_output_delay {*}$core_clock -max 582 $boundary_out
set_output_delay {*}$core_clock -min 0 $boundary_out
