source [file join [file dirname [info script]] outline.tcl]

# OUTLINE FROM THE PARTITION ABSTRACTS
set outline [top_outline]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]

# The core fills the die but for 8 sites and 2 rows at each edge, so that the outer rails and their
# via stacks lie inside the die. The edge strips and channels all get rows.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0.432 0.54 %.3f %.3f" [expr { $die_width - 0.432 }] [expr { $die_height - 0.54 }]]

set partition_area 0.0
foreach {name master_name} [top_partitions] {
  set master [[ord::get_db] findMaster $master_name]
  set partition_area [expr { $partition_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
}
set top_area [expr { $die_width * $die_height - $partition_area }]
utl::info FLW 940 [format "Top die %.3f x %.3f um (aspect %.2f), %.0f um2 outside the partitions." \
  $die_width $die_height [expr { $die_width / $die_height }] $top_area]

# SCAN ENABLE
# The functional constraints hold scan_en at 0. The flow leaves it free so that the shift paths from
# each QN to the next SI get hold repair as well.
unset_case_analysis [get_ports scan_en]
