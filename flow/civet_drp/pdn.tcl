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
# The top's own cells draw their current from the chip's mesh through M7 alone. Single-track M7 straps
# every 5.376 um left the east region 282 mV (40%) below VDD on the fourth routed top, with feed points
# 43.2 um apart, so every unreserved pair of M7 tracks now carries a VSS strap on k = 1 and a VDD strap on
# k = 2 (mod 3), over the whole core, and the partitions' strap pattern is the same. M7 comes down to the
# rails through M6 and M5 straps as in the partitions, which spreads the via stacks to one every 5.4 um.
# Over a partition the M5 and M6 straps stop at its obstructions, and its M6 pins are joined below.
set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set first_track [expr { int(ceil(($core_x - 0.016) / 0.064)) }]
while { $first_track % 3 != 1 } {
  incr first_track
}
set strap_offset [expr { 0.016 + 0.064 * $first_track - $core_x }]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 0.192 -offset $strap_offset \
  -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# KEEP-OUTS FOR THE M5 AND M6 STRAPS
# A partition's abstract leaves its outer 1.08 um free on M5 and M6, where pdngen would put pieces of the
# top's straps beside the partition's own shapes, and the partitions' M5 pins stand on their edges. So
# each outline, 1 um wider all round, is blocked on M5 and M6 while the top grid is built, and so is a
# band of 1.5 um along the north and south edges, where the top's M5 pins are. The blockages go once
# the grid stands, and pdngen then builds only the partition joins.
set keepouts {}
set margin [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
set reach [ord::microns_to_dbu 1.5]
set side [ord::microns_to_dbu 0.3]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M5" } {
        lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] \
          [expr { [$box xMin] - $side }] [expr { max([$die yMin], [$box yMin] - $reach) }] \
          [expr { [$box xMax] + $side }] [expr { min([$die yMax], [$box yMax] + $reach) }]]
      }
    }
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
pdngen -reset

# PARTITION JOINS
# Each partition's supply pins are its M6 straps, which the M7 straps cross at right angles. The V6 cuts
# are spread to 80 nm along the strap, since pdngen's default pitch breaks the cut spacing rule.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {drp_slice drp_switch}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
