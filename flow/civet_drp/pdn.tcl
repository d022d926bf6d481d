# M7 TRACKS OF THE DMA FABRIC
# M7 tracks lie at 0.016 + 0.064 k um. Every track with k divisible by 3 belongs to the chip's DMA
# fabric over the whole outline, so each gets a routing obstruction before the grid is built. The
# obstruction is half a wire wide and centred on the track, which still stops any wire on it. pdngen
# drops a strap that stands only the minimum 32 nm from a full-width obstruction, and the half width
# leaves 40 nm to a strap on the next track.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set track_pitch [ord::microns_to_dbu 0.064]
set track_offset [ord::microns_to_dbu 0.016]
set half_width [expr { [$m7 getWidth] / 4 }]

set reserved 0
for { set x $track_offset } { $x + $half_width <= [$die xMax] } { incr x [expr { 3 * $track_pitch }] } {
  odb::dbObstruction_create $block $m7 [expr { $x - $half_width }] [$die yMin] \
    [expr { $x + $half_width }] [$die yMax]
  incr reserved
}
utl::info FLW 943 "Reserved $reserved M7 tracks for the DMA fabric."

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the edge strips and channels rise straight to single-track M7 straps, which are the top's
# supply pins. pdngen lays VSS first, centred at the offset from the core edge, and VDD 40 tracks
# (2.56 um) east of it. VSS takes the first track with k = 1 (mod 3), so VDD falls on k = 2, and a pair
# repeats every 84 tracks (5.376 um). Every strap thus stays off the reserved tracks, and the two nets
# stand far enough apart for their via stacks down to M2.
set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set first_track [expr { int(ceil(($core_x - 0.016) / 0.064)) }]
while { $first_track % 3 != 1 } {
  incr first_track
}
set strap_offset [expr { 0.016 + 0.064 * $first_track - $core_x }]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 2.528 -pitch 5.376 -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# pdngen builds the top grid here, ahead of the partition straps below. Built in one run with them,
# it would join each of those straps to the rails of every channel it crosses by a via stack from M2.
# The definitions are then reset, so that the flow's own pdngen builds only the partition joins.
pdngen
pdngen -reset

# PARTITION STRAPS
# One single-track strap per net every 5.376 um (12.5 ohm/um) cannot carry a partition's current to the
# chip's mesh: with the front end's current spread evenly over its pins, the top's drop there was about
# 19% (runs, civet_drp_ir_1). So over each partition every unreserved pair of tracks carries a VSS
# strap on k = 1 and a VDD strap on k = 2 (mod 3). The straps reach 12 um (the specification's widest
# plain channel) past the pins to the north and south, so that those of facing partitions merge across
# the channel and each column meets the mesh's rows there as well. A pair that holds a top strap is left out (in
# the 84-track period, the top's VSS track opens the pair at phase 0 and its VDD track closes the pair
# at phase 39), so that no strap ends beside a longer neighbour (M7 end-of-line rule) and the pair's
# other track stays free for north-south wires.
set core [ord::get_db_core]
set reach [ord::microns_to_dbu 12.0]
set landing [ord::microns_to_dbu 0.043]   ;# V6 landing on M6, from the strap's centre
set spans [dict create]
foreach inst [$block getInsts] {
  if { [lsearch {drp_slice drp_switch} [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set vdd_pins [[$inst findITerm VDD] getBBox]
  set vss_pins [[$inst findITerm VSS] getBBox]
  set x_low [expr { max([$vdd_pins xMin], [$vss_pins xMin]) + $landing }]
  set x_high [expr { min([$vdd_pins xMax], [$vss_pins xMax]) - $landing }]
  set y_low [expr { max([$core yMin], min([$vdd_pins yMin], [$vss_pins yMin]) - $reach) }]
  set y_high [expr { min([$core yMax], max([$vdd_pins yMax], [$vss_pins yMax]) + $reach) }]
  set pair [expr { int(ceil(double($x_low - $track_offset - $track_pitch) / (3 * $track_pitch))) }]
  for { } { $track_offset + (3 * $pair + 2) * $track_pitch <= $x_high } { incr pair } {
    set phase [expr { (3 * $pair + 1 - $first_track) % 84 }]
    if { $phase != 0 && $phase != 39 } {
      dict lappend spans $pair [list $y_low $y_high]
    }
  }
}

set vss_net [$block findNet VSS]
set vdd_net [$block findNet VDD]
set vss_wire [odb::dbSWire_create $vss_net ROUTED]
set vdd_wire [odb::dbSWire_create $vdd_net ROUTED]
set vss_pin [lindex [[lindex [$vss_net getBTerms] 0] getBPins] 0]
set vdd_pin [lindex [[lindex [$vdd_net getBTerms] 0] getBPins] 0]
set wire_half [expr { [$m7 getWidth] / 2 }]
set added 0
dict for {pair pair_spans} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $pair_spans] {
    lassign $span low high
    if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span low high
    foreach {wire pin track} [list $vss_wire $vss_pin [expr { 3 * $pair + 1 }] \
      $vdd_wire $vdd_pin [expr { 3 * $pair + 2 }]] {
      set x [expr { $track_offset + $track * $track_pitch }]
      odb::dbSBox_create $wire $m7 [expr { $x - $wire_half }] $low [expr { $x + $wire_half }] $high STRIPE
      odb::dbBox_create $pin $m7 [expr { $x - $wire_half }] $low [expr { $x + $wire_half }] $high
      incr added
    }
  }
}
utl::info FLW 948 "Added $added M7 straps over the partitions."

# PARTITION JOINS
# Each partition's supply pins are its M6 straps, which the M7 straps cross at right angles. The V6 cuts
# are spread to 80 nm along the strap, since pdngen's default pitch breaks the cut spacing rule.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {drp_slice drp_switch}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
