# LOGIC OUT OF THE CHANNELS
# Legalization ignores the soft channel blockages, so a gate that repair grows beside a channel can land
# in it (the fourth routed top kept five reset gates of lane and sequencer inputs there). Each gate found
# in a channel is put on the cell that it drives, where the next legalization finds it a site. Repeaters,
# inverters, clock cells and flops stay, and so does a gate whose loads are all in channels.
proc channel_boxes { block } {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if { [$blockage getInstance] == "NULL" } {
      lappend boxes [$blockage getBBox]
    }
  }
  return $boxes
}

proc in_channel { boxes inst } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach channel $boxes {
    if { $x >= [$channel xMin] && $x < [$channel xMax] && $y >= [$channel yMin] && $y < [$channel yMax] } {
      return 1
    }
  }
  return 0
}

# The repeaters that a gate drives in a line, each with one load, and the cell at the line's end
proc channel_chain { inst } {
  set chain {}
  set current $inst
  while { 1 } {
    set loads {}
    foreach output [$current getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend loads [$load getInst]
          }
        }
        if { [llength [[$output getNet] getBTerms]] > 0 } {
          return [list $chain NULL]
        }
      }
    }
    if { [llength $loads] != 1 } {
      return [list $chain [expr { [llength $loads] == 0 ? "NULL" : [lindex $loads 0] }]]
    }
    set next [lindex $loads 0]
    if { ![regexp {^BUF} [[$next getMaster] getName]] } {
      return [list $chain $next]
    }
    lappend chain $next
    set current $next
  }
}

proc channel_evict { } {
  set block [ord::get_db_block]
  set boxes [channel_boxes $block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
      continue
    }
    if { [regexp {^(BUF|INV|CKINV|HB|TAPCELL|FILLER|DECAP|SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]] } {
      continue
    }
    if { ![in_channel $boxes $inst] } {
      continue
    }
    lassign [channel_chain $inst] chain target
    if { $target == "NULL" || [[$target getMaster] isBlock] || [in_channel $boxes $target] } {
      utl::warn FLW 924 "[$inst getName] stays in a channel: its load is not one cell outside the channels."
      continue
    }
    lassign [$target getLocation] x y
    $inst setLocation $x $y

    # The repeaters between the gate and its load would now lead back into the channel, so the gate
    # drives the load's net itself.
    if { [llength $chain] > 0 } {
      set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
      set last [lindex $chain end]
      set last_output [lindex [lmap iterm [$last getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
      set load_net [$last_output getNet]
      set nets {}
      foreach repeater $chain {
        foreach iterm [$repeater getITerms] {
          if { [$iterm isInputSignal] } {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $repeater
      }
      $output disconnect
      $output connect $load_net
      foreach net $nets {
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    utl::info FLW 923 "Moved [$inst getName] out of a channel onto [$target getName], past [llength $chain] repeaters."
    incr moved
  }
  return $moved
}
