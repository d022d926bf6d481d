source $::env(FLOW_LIB)/clock.tcl
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's trunks run on M4 to M7 and are estimated
# as M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

# PARTITION CLOCKS
# The partition clock pins are taken off the net before the tree is built. On the tree builder's macro
# tree they were balanced by the insertion delay and pin load of their views, and the switch view of
# its placed database (862 ps, 1,966 fF) pulled the whole tree to 2.3 ns. Each pin gets a pin buffer
# on the trunk below instead.
set block [ord::get_db_block]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_switch} {
  set clock_net [[[$block findInst $name] findITerm core_clk] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 944 "$name/core_clk has no clock."
  }
}
clock_detach_macros drp_slice core_clk
clock_detach_macros drp_switch core_clk

# TRUNK GEOMETRY
# The plan, Top clock distribution: the port feeds a hub east of the switch, and trunks leave the hub
# along the centre lines of both channels to the west strip, so no clock wire crosses a partition.
set outline [top_outline]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
lassign [dict get $outline places u_switch] switch_x switch_y
set west_x [lindex [dict get $outline places u_slice0] 0]
set slices_east [lindex [dict get $outline channels north] 2]
lassign [dict get $outline channels north] x_low y_low x_high y_high
set north_y [expr { ($y_low + $y_high) / 2 }]
lassign [dict get $outline channels south] x_low y_low x_high y_high
set south_y [expr { ($y_low + $y_high) / 2 }]

lassign [clock_port_xy core_clk] port_x port_y
set hub_x [expr { $switch_x + [dict get $outline switch_width] + 4.0 }]
set west_end [expr { $west_x / 2 }]
set east_middle [expr { ($slices_east + $die_width) / 2 }]

# TRUNK
# BUFx24 repeaters every 45 um. The trunk's rule doubles spacing on M4 to M6 and keeps every width at
# its minimum. The kit forbids widths of an even multiple of the minimum on M4 and M5 and a bend on M5
# (M4.W.3, M5.W.3, M5.AUX.3 at sign-off, where the fourth routed top's trunk had double width), and a
# double-spaced M7 wire cannot stand between two tracks of the DMA fabric.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_spacing 45.0
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064} -width {M4 0.024 M5 0.024 M6 0.032}
set port_net [[$block findBTerm core_clk] getNet]

set feed [clock_trunk $port_net [list [list [expr { $port_x - 2.0 }] $port_y] [list $hub_x $port_y]] \
  $trunk_master $trunk_spacing clock_trunk_port]
set hub_net [lindex $feed end 0]
set north [clock_trunk $hub_net [list [list $hub_x $port_y] [list $hub_x $north_y] [list $west_end $north_y]] \
  $trunk_master $trunk_spacing clock_trunk_north]
set south [clock_trunk $hub_net [list [list $hub_x $port_y] [list $hub_x $south_y] [list $west_end $south_y]] \
  $trunk_master $trunk_spacing clock_trunk_south]

# PARTITION PIN BUFFERS
# Each pin buffer stands on the channel's centre line straight opposite its pin, on the trunk segment
# that passes there.
global clock_partition_buffers
set clock_partition_buffers {}
global detached_clock_pins
foreach entry $detached_clock_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $y > $port_y } {
    set segments $north
    set line_y $north_y
  } else {
    set segments $south
    set line_y $south_y
  }
  set buffer [clock_tap_buffer [clock_segment_at $segments $x $line_y] $x $line_y $trunk_master \
    clock_partition_buffer_$name]
  set pin_net [[clock_output_of $buffer] getNet]
  $iterm connect $pin_net
  lappend clock_partition_buffers [list $name $iterm $buffer]
  utl::info FLW 985 [format "%s/core_clk at %.1f %.1f, pin buffer at %.1f %.1f." $name $x $y $x $line_y]
}
set detached_clock_pins {}

# FLOP GROUPS
# The top's own sinks form three groups: the west strip north and south of the die's middle (input
# stage), and everything east, which is the east region with the region east of the switch. Each group
# hangs on a tap buffer of its own, and the tree builder builds each group's tree from its tap.
set west_limit [expr { $west_x + [dict get $outline slice_width] / 2 }]
set groups [dict create west_north {} west_south {} east {}]
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] || [string match "clock_trunk_*" [[$iterm getInst] getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $x >= $west_limit } {
    dict lappend groups east $iterm
  } elseif { $y > $port_y } {
    dict lappend groups west_north $iterm
  } else {
    dict lappend groups west_south $iterm
  }
}
set tap_places [dict create \
  west_north [list [clock_segment_at $north $west_end $north_y] $west_end $north_y] \
  west_south [list [clock_segment_at $south $west_end $south_y] $west_end $south_y] \
  east [list [clock_segment_at $feed $east_middle $port_y] $east_middle [expr { $port_y - 2.0 }]]]

global clock_group_buffers
set clock_group_buffers {}
set tree_nets {}
dict for {group sinks} $groups {
  if { [llength $sinks] == 0 } {
    utl::warn FLW 986 "Flop group $group has no sinks."
    continue
  }
  lassign [dict get $tap_places $group] tap_net x y
  set buffer [clock_tap_buffer $tap_net $x $y $trunk_master clock_group_$group]
  set group_net [[clock_output_of $buffer] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $group_net
  }
  lappend clock_group_buffers [list $group $buffer]
  lappend tree_nets [$group_net getName]
  utl::info FLW 987 [format "Flop group %s: %d sinks on a tap at %.1f %.1f." $group [llength $sinks] $x $y]
}

foreach segment [concat $feed $north $south] {
  assign_ndr -ndr clock_trunk -net [[lindex $segment 0] getName]
}
foreach entry $clock_partition_buffers {
  assign_ndr -ndr clock_trunk -net [[[clock_output_of [lindex $entry 2]] getNet] getName]
}
utl::info FLW 988 "Trunk: [llength $feed] repeaters to the hub, [llength $north] north, [llength $south] south."

# TREE BUILDER NETS
# The tree builder builds only the listed nets: each group's net, every gated net behind them, and
# cfg_clk from its port, whose register block lies in the east region. The trunk and the pin buffers
# stay as placed.
foreach inst [$block getInsts] {
  if { [clock_is_gate [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
# The tree builder splits the list at spaces and looks each name up as the database has it, escaped
# brackets included, so the names go in one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
