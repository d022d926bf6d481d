source [file join [file dirname [info script]] outline.tcl]

# PARTITIONS
# place_macro leaves each partition locked, so the macro placer that follows passes them over.
set outline [top_outline]
dict for {name place} [dict get $outline places] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 942 [format "%s at %.3f %.3f %s" $name $x $y $orientation]
}

# PLAIN CHANNELS
# Each channel gets a placement blockage, so the global placer keeps the top's cells out of it and
# leaves its tracks to the wires that pass. With a soft blockage the placer still spilled about 230
# cells into the channels, flops among them, so the blockage is hard for global placement and turns
# soft after it (scan_stitch.tcl): legalization ignores soft blockages, so repeaters and clock buffers
# that a wire through a channel needs can still stand in it.
set block [ord::get_db_block]
dict for {name box} [dict get $outline channels] {
  lassign $box x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
  utl::info FLW 945 [format "Channel %s: %.3f %.3f %.3f %.3f" $name $x_low $y_low $x_high $y_high]
}
