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

# PARTITION GRIDS
# Each partition's supply pins are its M6 straps, which the M7 straps cross at right angles. The V6 cuts
# are spread to 80 nm along the strap, since pdngen's default pitch breaks the cut spacing rule.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {drp_slice drp_switch}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
