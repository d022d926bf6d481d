# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]

# cfg_clk is divided by two from core_clk outside the block with rising edges aligned, so transfers between
# the two domains are timed as synchronous and need no synchronizer.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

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

# The SRAMs have only a typical view, so they are derated by 10 percent. They exist here only when the
# partitions are read as netlists (flat timing), and not behind their abstracts.
foreach sram_name {fakeram_256x64 fakeregfile_64x64} {
  set sram_cells [get_lib_cells -quiet */$sram_name]
  if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }
}

# LIMITS
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# DRIVERS AND LOADS
# Every input, clocks included, is taken as driven by a BUFx4 of the neighbouring block. Every output sees
# 4 fF, which is a buffer input (about 0.6 fF) and about 20 um of wire at 0.17 fF/um in that block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]

# STREAM INPUT
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 410 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# RECORD LANES
set record_out [get_ports {m_rec_data* m_rec_valid* m_rec_chunk_done}]
set_output_delay {*}$core_clock -max 360 $record_out
set_output_delay {*}$core_clock -min 0 $record_out
set_input_delay {*}$core_clock -max 360 [get_ports m_rec_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports m_rec_ready*]

# REGISTER BLOCK
set axil_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg_clock -max 900 $axil_in
set_input_delay {*}$cfg_clock -min 0 $axil_in
set_output_delay {*}$cfg_clock -max 900 $axil_out
set_output_delay {*}$cfg_clock -min 0 $axil_out

# SCAN
# The chain ends are ordinary flops in this mode. They get half the period outside, and the partitions
# allow for the top wire beyond that.
set_input_delay {*}$core_clock -max 450 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# A partition's scan_in pins reach, through buffers, only the SI pin of one scan flop each, which
# scripts/signoff/scan_inputs.py checks on each partition's final netlist in make signoff. With scan_en at 0
# no flop reads SI, so no functional path ends on these pins. The partitions' timing views keep the SI
# arcs without that condition, and the first routed top missed setup by up to 300 ps on them. Setup on
# these paths is cut in this mode only; shift mode times it against the shift clock. Their hold check is
# the same in both modes (the same clock edge, an input delay of 0 and the same uncertainty), so it stays,
# and the implementation flow, which reads this file, repairs the shift mode's hold on them too.
set_false_path -setup -to [get_pins {u_slice*/scan_in* u_switch/scan_in*}]

# scan_en is held by case analysis in this mode. The implementation flow frees it, so that the scan
# paths get hold repair. It changes only while the shift clock is stopped, so its tree is given the
# whole period and no outside delay.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# RESETS
# The reset ports have no timing relation to either clock, and each reaches only the first flop of its
# two-flop synchronizer. The bound makes a reset edge arrive within one core_clk cycle, as the minimum reset
# length assumes.
set_max_delay -ignore_clock_latency 909 -from [get_ports {core_rst_n cfg_rst_n}]

# An asynchronous edge has no hold requirement, because the synchronizer resolves either outcome.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# A zero input delay on each reset port only anchors the bound above for the timer's own checks, which
# count a port with no input delay as unconstrained. The bound replaces the setup check. It is set against
# the clock alone, not the mean arrival, so the tree's latency does not enter the bounded path.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
