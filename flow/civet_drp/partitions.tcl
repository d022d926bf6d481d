source [file join [file dirname [info script]] outline.tcl]

# PARTITIONS
# place_macro leaves each partition locked, so the macro placer that follows passes them over.
set outline [top_outline]
dict for {name place} [dict get $outline places] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 942 [format "%s at %.3f %.3f %s" $name $x $y $orientation]
}
