source $::env(FLOW_LIB)/net_names.tcl
port_net_names
