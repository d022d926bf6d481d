# Router check after an ECO round, in a session of its own (make step after
# the round's session has ended). It reads the round's written database and
# the list that the round left in 6_0_eco_routed_nets.txt: the box around the
# guides of the nets that it routed and their names. The router's own check
# runs on that box, and every marker that names a routed net is reported.
# The check fails on a missing or unread list or report; sign-off's routing
# check judges the database as a whole.
set check_list $::env(RESULTS_DIR)/6_0_eco_routed_nets.txt
if { ![file exists $check_list] } {
  utl::error FLW 997 "No list of routed nets in $check_list."
}
set stream [open $check_list]
set lines [split [string trim [read $stream]] \n]
close $stream
file delete $::env(RESULTS_DIR)/6_0_eco_marked_nets.txt
close [open $::env(RESULTS_DIR)/6_0_eco_marked_nets.txt w]
if { [lindex $lines 0] == "all" } {
  utl::info FLW 998 "Every wire was routed again in this round; the route's own markers stand."
  exit
}
if { [lindex $lines 0] == "none" } {
  utl::info FLW 998 "No net was routed in this round."
  exit
}
if { ![regexp {^box (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} [lindex $lines 0] -> x1 y1 x2 y2] } {
  utl::error FLW 999 "Unread first line in $check_list: [lindex $lines 0]"
}
set routed_nets [dict create]
foreach line [lrange $lines 1 end] {
  if { ![regexp {^net (\S+)$} $line -> name] } {
    utl::error FLW 999 "Unread line in $check_list: $line"
  }
  dict set routed_nets $name 1
}

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set check_report $::env(REPORTS_DIR)/6_0_eco_check.rpt
file delete $check_report
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $check_report
if { ![file exists $check_report] } {
  utl::error FLW 993 "The router's check wrote no report."
}
set stream [open $check_report]
set found 0
set routed_markers 0
set marked [dict create]
set marked_boxes {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach marker [lrange [split [string map [list "violation type: " \x01] [read $stream]] \x01] 1 end] {
  incr found
  if { ![regexp {srcs:([^\n]*)} $marker -> sources] } {
    utl::error FLW 993 "Unread marker in $check_report."
  }
  set named 0
  foreach source [split [string trim $sources] " "] {
    if { [string match net:* $source] && [dict exists $routed_nets [string range $source 4 end]] } {
      set named 1
    }
  }
  if { $named } {
    # Every net of such a marker goes to the mending pass, the held one too.
    foreach source [split [string trim $sources] " "] {
      if { [string match net:* $source] } {
        dict set marked [string range $source 4 end] 1
      }
    }
    if { ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> bx1 by1 bx2 by2] } {
      utl::error FLW 993 "Unread marker box in $check_report."
    }
    lappend marked_boxes [lmap value [list $bx1 $by1 $bx2 $by2] { expr { round($value * $dbu) } }]
    incr routed_markers
    utl::warn FLW 994 "[lindex [split $marker \n] 0]: $sources"
  }
}
close $stream
# The nets of each marker that names a routed net, and the markers' boxes,
# for a mending pass (ECO_MEND).
set stream [open $::env(RESULTS_DIR)/6_0_eco_marked_nets.txt w]
dict for { name - } $marked {
  puts $stream "net $name"
}
foreach box $marked_boxes {
  puts $stream "box $box"
}
close $stream
utl::info FLW 996 "$routed_markers of $found markers of the router's check name a routed net."
