source [file join [file dirname [info script]] scan.tcl]

top_scan_swap
