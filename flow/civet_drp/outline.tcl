# TOP ARRANGEMENT
# The slices stand in two rows with the switch between them. North slices are R0 and south slices MX,
# so that the pin edge of every slice faces the switch.
set ::top_strip_west 21.6                 ;# stream input stage
set ::top_aspect 1.5                      ;# width over height; the east region takes the rest
set ::top_strip_north 5.4                 ;# port buffers
set ::top_strip_south 5.4                 ;# port buffers
set ::top_channel_max 12.0

# Partition corners go on a grid of 8 sites by 8 rows, which also keeps the M4 and M5 pins of the
# abstracts on the top's tracks.
set ::top_grid_x 0.432
set ::top_grid_y 2.16

proc top_partitions { } {
  return {u_slice0 drp_slice u_slice1 drp_slice u_slice2 drp_slice u_slice3 drp_slice u_switch drp_switch}
}

proc top_master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 941 "No abstract of $master_name is loaded."
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc top_snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# The next partition starts as far on as the grid allows without a channel wider than the limit.
proc top_after { edge grid } {
  return [expr { floor(($edge + $::top_channel_max) / $grid + 1e-6) * $grid }]
}

# Die size and the lower-left corner and orientation of every partition.
proc top_outline { } {
  lassign [top_master_size drp_slice] slice_width slice_height
  lassign [top_master_size drp_switch] switch_width switch_height

  set west_x [top_snap_up $::top_strip_west $::top_grid_x]
  set east_x [top_after [expr { $west_x + $slice_width }] $::top_grid_x]
  set south_y [top_snap_up $::top_strip_south $::top_grid_y]
  set middle_y [top_after [expr { $south_y + $slice_height }] $::top_grid_y]
  set north_y [top_after [expr { $middle_y + $switch_height }] $::top_grid_y]

  set places [dict create]
  dict set places u_slice0 [list $west_x $north_y R0]
  dict set places u_slice1 [list $east_x $north_y R0]
  dict set places u_switch [list $west_x $middle_y R0]
  dict set places u_slice2 [list $west_x $south_y MX]
  dict set places u_slice3 [list $east_x $south_y MX]

  set die_height [top_snap_up [expr { $north_y + $slice_height + $::top_strip_north }] $::top_grid_y]
  set die_width [top_snap_up [expr { $::top_aspect * $die_height }] $::top_grid_x]
  set channels [dict create]
  dict set channels north [list $west_x [expr { $middle_y + $switch_height }] [expr { $east_x + $slice_width }] $north_y]
  dict set channels south [list $west_x [expr { $south_y + $slice_height }] [expr { $east_x + $slice_width }] $middle_y]
  dict set channels north_slices [list [expr { $west_x + $slice_width }] $north_y $east_x [expr { $north_y + $slice_height }]]
  dict set channels south_slices [list [expr { $west_x + $slice_width }] $south_y $east_x [expr { $south_y + $slice_height }]]

  return [dict create die_width $die_width die_height $die_height places $places channels $channels \
    slice_width $slice_width slice_height $slice_height \
    switch_width $switch_width switch_height $switch_height]
}
