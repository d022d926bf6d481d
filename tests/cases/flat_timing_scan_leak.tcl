set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
foreach lib [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $flow_home/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(GOOD_NETLIST)
link_design drp_slice

# An inverter on the slice's first scan input, beside its SI pin
make_instance scan_leak [lindex [get_lib_cells */INVx1_ASAP7_75t_R] 0]
connect_pin {scan_in[0]} scan_leak/A
write_verilog $::env(BAD_NETLIST)
