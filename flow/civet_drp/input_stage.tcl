# INPUT STAGE REGISTERS IN THE WEST STRIP
# Global placement pulls a register that captures from the stream pins east
# when its one load stands there: on the sixth make signoff's top it put
# three of the eight lanes_taken registers beside the sequencer, 300 to
# 380 um from their pins, and global route read -113 ps at lanes_taken[0]
# after the 410 ps input budget. Each such register goes back to the strip
# at its own height, and the buffers that placement strung along its data
# input go with it, so that the wire across the top lies after the register,
# where a whole cycle covers it. In an analysis session on that top's global
# placement, followed by repair_design, the three paths went from -95 to
# -107 ps to +209 to +255 ps, and no other path changed.
set block [ord::get_db_block]
set strip_middle [expr { $::top_strip_west / 2 }]
set moved 0
set chain {}
foreach cell [get_cells u_input.*] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [ord::dbu_to_microns $x] <= $::top_strip_west } {
    continue
  }
  set from_stream 0
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if { [string match s_axis_* [get_full_name $start]] } {
      set from_stream 1
    }
  }
  if { !$from_stream } {
    continue
  }
  utl::info FLW 1032 [format "%s moved from (%.1f, %.1f) to the west strip." [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setLocation [ord::microns_to_dbu $strip_middle] $y
  incr moved

  # Buffers with a single load, from the register's data input back
  set net [[$inst findITerm D] getNet]
  while { [llength [$net getITerms]] == 2 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if { [llength $chain] } {
  remove_buffers {*}[get_cells $chain]
}
utl::info FLW 1032 "$moved input stage registers moved to the west strip, [llength $chain] buffers removed."
