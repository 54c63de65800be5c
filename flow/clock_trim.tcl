# CLOCK TRIM
# The clock-tree stage balances the tree on placement estimates, and once
# routed the free flops at the west edge arrived 47 ps before the heaviest
# lane clones (run finish-5). Here the tree is walked from the root. A node
# whose subtree has a sink more than the window below the design's latest
# sink is slowed as a whole, by a smaller size of its own kind, where the
# whole shift fits below the latest sink. Otherwise, or if that was not
# enough, its children are looked at. Working from the top keeps the change
# count low, and a slowed leaf does not speed up its siblings by unloading
# their parent. Only the slow corner's arrivals are read, as in the skew
# check.

proc trim_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc trim_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Tree nodes below a node, and the sink pins it drives directly
proc trim_fanout {inst} {
  set nodes {}
  set sinks {}
  set net [[trim_output $inst] getNet]
  if {$net eq "NULL"} {
    return [list $nodes $sinks]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[string map {\\ {}} [$load getName]]/$pin"
    if {[regexp {^BUF} [$master getName]] && $pin eq "A"} {
      lappend nodes $load
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend nodes $load
    } elseif {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
      lappend sinks [get_pins $name]
    } elseif {[$master isBlock] && [sta::is_clock [get_pins $name]]} {
      lappend sinks [get_pins $name]
    }
  }
  return [list $nodes $sinks]
}

proc trim_subtree_sinks {inst} {
  lassign [trim_fanout $inst] nodes sinks
  foreach node $nodes {
    lappend sinks {*}[trim_subtree_sinks $node]
  }
  return $sinks
}

proc trim_span {sinks} {
  sta::find_timing
  set times {}
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Tries every smaller size and keeps the one that brings the earliest sink
# nearest the floor, with the latest sink at most at the limit and the sinks'
# slew at most the larger of 60 ps and their slew before. Only sizes are
# tried: a buffer put in front through the database drops the extracted
# parasitics of the net it cuts, and its siblings then read early.
proc trim_node {inst sinks floor latest} {
  set db [ord::get_db]
  set original [$inst getMaster]
  set kind [expr {[string match ICG* [$original getName]] ? "ICG" : "BUF"}]
  regexp {_ASAP7_75t_(\w+)$} [$original getName] match flavour
  lassign [trim_span $sinks] low high
  set slew_limit [tcl::mathfunc::max 60.0 [trim_slew $sinks]]
  set best [list [expr {abs($floor - $low)}] $original]

  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {$master eq $original || [$master getWidth] >= [$original getWidth]
          || ![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_${flavour}\$" $name]} {
        continue
      }
      $inst swapMaster $master
      lassign [trim_span $sinks] new_low new_high
      if {$new_high <= $latest && abs($floor - $new_low) < [lindex $best 0]
          && [trim_slew $sinks] <= $slew_limit} {
        set best [list [expr {abs($floor - $new_low)}] $master]
      }
    }
  }

  set master [lindex $best 1]
  $inst swapMaster $master
  if {$master eq $original} {
    return 0
  }
  lassign [trim_span $sinks] new_low new_high
  puts [format "TRIM %s %s to %s span_ps %.1f %.1f to %.1f %.1f slew_ps %.1f" [$inst getName] \
    [$original getName] [$master getName] $low $high $new_low $new_high [trim_slew $sinks]]
  return 1
}

proc trim_slew {sinks} {
  set slews {}
  foreach pin $sinks {
    # The property is in the user's time unit on some builds and in seconds
    # on others.
    set slew [get_property $pin slew_max]
    lappend slews [expr {$slew < 1e-6 ? [sta::time_sta_ui $slew] : $slew}]
  }
  return [tcl::mathfunc::max {*}$slews]
}

proc clock_trim {window} {
  set block [ord::get_db_block]

  # ROOTS
  # Tree nodes whose input is not driven by another tree node
  set roots {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[trim_input $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      lappend roots $inst
    }
  }
  set sinks {}
  foreach root $roots {
    lappend sinks {*}[trim_subtree_sinks $root]
  }
  if {![llength $sinks]} {
    error "clock trim found no sinks below [llength $roots] roots"
  }
  lassign [trim_span $sinks] earliest latest
  puts [format "TRIM roots %d sinks %d earliest_ps %.1f latest_ps %.1f skew_ps %.1f" \
    [llength $roots] [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]

  # TOP-DOWN WALK
  set floor [expr {$latest - $window}]
  set queue $roots
  set changed 0
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set subtree [trim_subtree_sinks $inst]
    if {![llength $subtree]} {
      continue
    }
    lassign [trim_span $subtree] low high
    if {$low >= $floor} {
      continue
    }
    if {$latest - $high >= $floor - $low - 1.0} {
      incr changed [trim_node $inst $subtree $floor $latest]
      lassign [trim_span $subtree] low high
    }
    if {$low < $floor} {
      lappend queue {*}[lindex [trim_fanout $inst] 0]
    }
  }

  lassign [trim_span $sinks] earliest latest
  puts [format "TRIM changed %d earliest_ps %.1f latest_ps %.1f skew_ps %.1f" \
    $changed $earliest $latest [expr {$latest - $earliest}]]
  return $changed
}
