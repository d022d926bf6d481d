# GATES OUT OF THE CHANNELS
source [file join [file dirname [info script]] channels.tcl]
if { [channel_evict] > 0 } {
  detailed_placement
}

source $::env(FLOW_LIB)/place_repair.tcl
