source [file join [file dirname [info script]] scan.tcl]

scan_stitch_chains $::env(SCAN_CHAIN_LIMIT)

global_connect
