source [file join [file dirname [info script]] scan.tcl]

top_scan_stitch 5.4 $::env(SCAN_CHAIN_LIMIT)

# SUPPLIES OF THE NEW CELLS
# Port and timing buffers of global placement join no supply until now.
global_connect
