# PROJECT AND KIT

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set kit_dir $flow_home/platforms/asap7
set levels {drp_slice drp_switch civet_drp}
set corner_roles {SS slow TT typical FF fast}
set revisions {a0 b0}

proc check_fail { check message } {
  puts "$check FAIL: $message"
  exit 1
}

# ARGUMENTS
# The arguments arrive in one environment variable, because openroad and sta
# take none after the script. Every option has a value, and a level may be
# required as the one positional argument.
proc check_arguments { check variable usage defaults { needs_level 1 } } {
  set words [expr { [info exists ::env($variable)] ? $::env($variable) : "" }]
  set options $defaults
  set positional {}
  while { [llength $words] } {
    set words [lassign $words word]
    if { [string match --* $word] } {
      set key [string range $word 2 end]
      if { ![dict exists $defaults $key] || ![llength $words] } {
        check_fail $check "unknown option or missing value: $word\nusage: $usage"
      }
      set words [lassign $words value]
      dict set options $key $value
    } else {
      lappend positional $word
    }
  }
  if { $needs_level } {
    if { [llength $positional] != 1 || [lindex $positional 0] ni $::levels } {
      check_fail $check "name one level of $::levels\nusage: $usage"
    }
    dict set options level [lindex $positional 0]
  } elseif { [llength $positional] } {
    check_fail $check "unexpected argument $positional\nusage: $usage"
  }
  if { [dict exists $options revision] && [dict get $options revision] ni $::revisions } {
    check_fail $check "no revision [dict get $options revision], only $::revisions\nusage: $usage"
  }
  return $options
}

proc project_path { path } {
  return [file normalize [file join $::project_root $path]]
}

proc require_file { check path what } {
  if { ![file isfile $path] } {
    check_fail $check "$what $path is missing"
  }
  return $path
}

# LIBERTY
# Cell views of one corner in all three Vt flavours, as the flow lists them.
proc kit_libs { corner } {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {part stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$stamp
    }
  }
  return $libs
}

# In OpenSTA a clock gate whose SE is held at 1 passes no rising edge, because
# the condition on its falling arc also disables the default arc. The copy
# written here drops that condition, as sign-off does.
proc mended_lib { check lib scratch } {
  if { ![string match *_SEQ_* [file tail $lib]] } {
    return $lib
  }
  set copy $scratch/liberty/[file tail $lib]
  if { ![file exists $copy] } {
    file mkdir [file dirname $copy]
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $count == 0 } {
      check_fail $check "no clock gate arc to mend in $lib"
    }
    set stream [open $copy.part w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.part $copy
  }
  return $copy
}

# Views of the macros that a level instantiates, from its sign-off
# configuration: a [[macro]] with a lib table gives one per corner role, and
# any other takes the kit's typical view. A B0 configuration has one of its
# own (signoff/LEVEL_b0.toml), whose paths name its [vars] ($views).
proc macro_libs { check level role { revision a0 } } {
  set configuration [expr { $revision eq "a0" ? $level : "${level}_$revision" }]
  set config [require_file $check [project_path signoff/$configuration.toml] "sign-off configuration"]
  set stream [open $config]
  set text [read $stream]
  close $stream
  set values {}
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^\s*\[+([^\]]+)\]} $line -> section] } {
      continue
    }
    if { $section eq "vars" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> variable value] } {
      lappend values "\$$variable" $value
    }
  }
  set libs {}
  foreach entry [lrange [split [string map {"\[\[macro\]\]" \x01} $text] \x01] 1 end] {
    set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
    if { ![regexp {name\s*=\s*"([^"]+)"} $entry -> name] } {
      check_fail $check "a \[\[macro\]\] in $config has no name"
    }
    if { [regexp {lib\s*=\s*\{([^\}]*)\}} $entry -> table] } {
      if { ![regexp "$role\\s*=\\s*\"(\[^\"\]+)\"" $table -> lib] } {
        check_fail $check "macro $name in $config has no $role view"
      }
      lappend libs [require_file $check [project_path [string map $values $lib]] "view of $name"]
    } else {
      lappend libs [require_file $check $::kit_dir/lib/NLDM/$name.lib "view of $name"]
    }
  }
  return $libs
}

proc read_corner_libs { check level corner scratch { revision a0 } } {
  foreach lib [kit_libs $corner] {
    read_liberty [mended_lib $check [require_file $check $lib "Liberty file"] $scratch]
  }
  foreach lib [macro_libs $check $level [dict get $::corner_roles $corner] $revision] {
    read_liberty $lib
  }
}

# LAYOUT AND PARASITICS
# The final database and parasitics that sign-off exported, unless the flow's
# own final database is newer.
proc final_layout { level { revision a0 } } {
  if { $revision eq "a0" } {
    set signoff [project_path build/signoff/$level]
    # The closing ECO writes the variant a0 beside the flow's own result.
    # Every level has closing rounds, so the base flow's result is never A0:
    # with the rounds missing, the check finds no database and fails.
    set flow [project_path build/$level/results/asap7/$level/a0]
  } else {
    # A later revision has only its own round's variant, and sign-off exports
    # it to build/signoff/LEVEL_REVISION.
    set signoff [project_path build/signoff/${level}_$revision]
    set flow [project_path build/$level/results/asap7/$level/$revision]
  }
  if { [file exists $signoff/layout/final.odb] && (![file exists $flow/6_final.odb]
       || [file mtime $signoff/layout/final.odb] >= [file mtime $flow/6_final.odb]) } {
    return [list $signoff/layout/final.odb $signoff/layout/final.v $signoff/parasitics/%s.spef]
  }
  return [list $flow/6_final.odb $flow/6_final.v $flow/6_final.spef]
}

# Sign-off writes flat names with '|' as the divider, so that a '/' inside an
# escaped name is not taken for hierarchy.
proc read_parasitics { spef args } {
  set stream [open $spef]
  set divider /
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line] } {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# MODES
# A0 constraints are sdc/LEVEL.MODE.sdc, and a later revision's are
# sdc/LEVEL.MODE.REVISION.sdc.
proc mode_sdc { level mode { revision a0 } } {
  if { $revision eq "a0" } {
    return [project_path sdc/$level.$mode.sdc]
  }
  return [project_path sdc/$level.$mode.$revision.sdc]
}

proc apply_mode { check sdc } {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::project_root
  if { [catch { uplevel #0 [list source $sdc] } message] } {
    cd $here
    check_fail $check "reading $sdc: $message"
  }
  cd $here
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}
