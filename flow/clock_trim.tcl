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

# LEAF SPLIT
# The clock-tree stage sizes leaves on placement estimates, and some routed
# leaves read far more: in run layout-16 a gate kept at 55 ps at SS there
# read 76.6 ps at its farthest flop once routed and extracted, with 56.4 ps
# at its own output, so that the wire to the far corner of its box gave the
# rest. A clock gate whose clock pins read more than the limit at SS on the
# extracted parasitics is therefore split here: the half of its sinks that
# lies away from it, cut along the longer side of their box, moves to a new
# gate of the same size on the same clock, enable and test enable, placed at
# that half's centroid. Both halves get new nets, so that no extracted
# parasitics of the old net are read for them, and the incremental global
# route routes both. Returns the gates that were split and their clones.
proc leaf_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc leaf_pins {iterms} {
  return [lmap iterm $iterms {get_pins [string map {\\ {}} [$iterm getName /]]}]
}

proc leaf_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  sta::find_timing
  set over {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] < 2} {
      continue
    }
    set slew [trim_slew [leaf_pins $sinks]]
    if {$slew > $limit} {
      lappend over [list $inst $slew]
    }
  }
  puts [format "LEAF gates over %.1f ps at SS: %d" $limit [llength $over]]

  set split {}
  foreach entry $over {
    lassign $entry gate slew
    set old_net [[$gate findITerm GCLK] getNet]
    set keyed {}
    foreach iterm [leaf_sinks $gate] {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $keyed]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
    # The gate keeps the half whose centroid is nearer to it: it stays where
    # it is, since the ECO's placement moves only new and resized cells.
    set here [lindex [$gate getLocation] $axis]
    if {abs([lindex [leaf_centroid $low] $axis] - $here) <= abs([lindex [leaf_centroid $high] $axis] - $here)} {
      set kept $low
      set moved $high
    } else {
      set kept $high
      set moved $low
    }
    set name [$gate getName]
    set clone [odb::dbInst_create $block [$gate getMaster] "${name}_leaf"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set old_name [$old_net getName]
    foreach group [list $kept $moved] driver [list $gate $clone] suffix {leaf_a leaf_b} {
      set net [odb::dbNet_create $block "${old_name}_$suffix"]
      $net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      if {$driver eq $gate} {
        [$gate findITerm GCLK] disconnect
      }
      [$driver findITerm GCLK] connect $net
    }
    lassign [leaf_centroid $moved] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {[llength [$old_net getITerms]] || [llength [$old_net getBTerms]]} {
      error "net $old_name of split gate $name still has pins"
    }
    odb::dbNet_destroy $old_net
    puts [format "LEAF split %s %s: %.1f ps at SS, %d flops kept and %d moved to %s" $name \
      [[$gate getMaster] getName] $slew [llength $kept] [llength $moved] [$clone getName]]
    lappend split $gate $clone
  }
  return $split
}

# The largest clock pin slew at SS below any clock gate or buffer, and the
# driver of that pin, for the stage's reports.
proc worst_leaf_slew {} {
  sta::find_timing
  set worst 0.0
  set where ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    # The clock-tree stage's clone nets carry no CLOCK type: the sinks
    # decide.
    if {[[trim_output $inst] getNet] eq "NULL"} {
      continue
    }
    lassign [trim_fanout $inst] nodes sinks
    if {![llength $sinks]} {
      continue
    }
    set slew [trim_slew $sinks]
    if {$slew > $worst} {
      set worst $slew
      set where [$inst getName]
    }
  }
  return [list $worst $where]
}

# The split nets have no wire until the eco stage routes them, and read_spef
# drops every estimate of a net that the SPEF does not hold. So the nets'
# estimates are written to a SPEF of their own, and a copy of the extracted
# SPEF with those nets' sections appended, their name-map references written
# out as names and their values scaled to its units, is the one that the
# session reads. Both files come from OpenROAD and must agree in delimiters.
proc spef_header {file} {
  set header [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER)\s+(\S+)} $line -> key value]} {
      dict set header $key $value
    } elseif {[regexp {^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)} $line -> key number unit]} {
      set scale [dict get {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3} [string toupper $unit]]
      dict set header $key [expr {$number * $scale}]
    }
  }
  close $in
  foreach key {DIVIDER DELIMITER BUS_DELIMITER C_UNIT R_UNIT} {
    if {![dict exists $header $key]} {
      error "leaf_spef: $file has no *$key"
    }
  }
  return $header
}

proc leaf_spef {extracted estimated nets merged} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted $net 1
  }
  set target [spef_header $extracted]
  set source [spef_header $estimated]
  foreach key {DIVIDER DELIMITER BUS_DELIMITER} {
    if {[dict get $target $key] ne [dict get $source $key]} {
      error "leaf_spef: *$key differs: [dict get $target $key] against [dict get $source $key]"
    }
  }
  set cap_scale [expr {[dict get $source C_UNIT] / [dict get $target C_UNIT]}]
  set res_scale [expr {[dict get $source R_UNIT] / [dict get $target R_UNIT]}]

  set in [open $estimated r]
  set names [dict create]
  set sections {}
  set state header
  set part ""
  set keep 0
  while {[gets $in line] >= 0} {
    # The name map is optional: the estimator writes names in full.
    if {$state eq "header"} {
      if {[string match {\*NAME_MAP*} $line]} {
        set state map
        continue
      }
      if {![string match {\*D_NET*} $line]} {
        continue
      }
      set state body
    }
    if {$state eq "map"} {
      if {[regexp {^\*([0-9]+)\s+(\S+)\s*$} $line -> index name]} {
        dict set names $index $name
        continue
      }
      if {[string trim $line] eq ""} {
        continue
      }
      set state body
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> reference total]} {
      set name $reference
      if {[regexp {^\*([0-9]+)$} $reference -> index]} {
        set name [dict get $names $index]
      }
      set keep [dict exists $wanted $name]
      if {$keep} {
        dict unset wanted $name
        lappend sections "*D_NET $name [expr {$total * $cap_scale}]"
      }
      continue
    }
    if {!$keep} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> part]} {
      lappend sections $line
      if {$part eq "END"} {
        set keep 0
        lappend sections ""
      }
      continue
    }
    set out {}
    foreach token [regexp -all -inline {\S+} $line] {
      if {[regexp {^\*([0-9]+)(:.*)?$} $token -> index rest]} {
        if {![dict exists $names $index]} {
          error "leaf_spef: $estimated has no name for *$index"
        }
        set token [dict get $names $index]$rest
      }
      lappend out $token
    }
    # The last field of a *CAP or *RES line is its value; *CONN lines carry
    # no load or coordinates from the estimator.
    if {$part eq "CAP"} {
      lset out end [expr {[lindex $out end] * $cap_scale}]
    } elseif {$part eq "RES"} {
      lset out end [expr {[lindex $out end] * $res_scale}]
    } elseif {$part eq "CONN" && [regexp {\*[CL]\s} $line]} {
      error "leaf_spef: a *CONN line with a load or coordinates: $line"
    }
    lappend sections [join $out " "]
  }
  close $in
  if {[dict size $wanted]} {
    error "leaf_spef: no estimate for [dict keys $wanted]"
  }
  file copy -force $extracted $merged
  set out [open $merged a]
  puts $out ""
  puts $out [join $sections \n]
  close $out
  puts "LEAF spef [llength $nets] nets appended to [file tail $merged]"
}

# Names of the nets that split_slow_leaves made, read from its gates.
proc leaf_nets {split} {
  return [lmap gate $split {[[$gate findITerm GCLK] getNet] getName}]
}
