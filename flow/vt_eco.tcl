# THRESHOLD ECO ON THE ROUTED DATABASE
# The eco stage's repair reads global-route estimates for the nets that it
# touches, and its routed result still missed setup at SS on a few paths
# (eco-6: -16.8 ps at 14 endpoints). This stage mends such paths without
# moving a cell or a wire: a cell on a failing path takes the SLVT cell of the
# same function and size, whose layout differs from the RVT and LVT cells only
# in the threshold implant, so the routing and the extracted parasitics of the
# eco stage stay valid. A swap that leaves any hold path through the cell
# under the hold floor at either corner is taken back. A second pass then
# slows cells on hold paths below the hold target by one threshold step
# where their setup paths keep the margin. The stage writes vt_eco.odb and
# a list of its swaps.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] threshold.tcl]
read_db $::env(ICU_BUILD)/eco.odb
set ::clock_tree_built 1
set reports $::env(ICU_BUILD)/reports
# The eco stage extracted eco.odb after writing it (its report session).
# Extraction is not repeated here: it drops the router's patches from the
# wires in memory, and this stage writes the database back.
set spef $reports/eco.spef
if {![file exists $spef]} {
  error "no extracted parasitics of the eco stage: $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which it picks from the latencies when it is read, so it is read
# once the parasitics are in, as sign-off does.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# Setup at SS is mended to this margin (ps), and no hold slack through a
# swapped cell may end below the floor (ps), nor below its value before the
# swap where that was already lower.
set setup_margin 5.0
set hold_floor   2.0
set max_rounds   12
# Hold at either corner is then raised towards this target (ps) by the
# opposite swap, SLVT to LVT or LVT to RVT, on cells whose setup paths keep
# the setup margin. The block's hold slack is what chip-level timing has
# left, and the sign-off tool's closing notes (ASAP7 at 20,000 cells and
# more) report hold inside a block 4 to 6 ps worse in flat chip timing than
# in the block alone.
set hold_target  6.0

proc summary {tag} {
  timing_summary VT_ECO $tag
}

# The SLVT cell of the same function and size, or "" where there is none.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Worst setup slack (ps) at SS of the paths through the cell's output pins.
proc setup_through {cell} {
  set worst 1e30
  set outputs [output_pins $cell]
  if {[llength $outputs]} {
    foreach end [find_timing_paths -path_delay max -scenes slow -through $outputs \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [slack_ps [$end slack]])}]
    }
  }
  return $worst
}

# Worst hold slack (ps) at both corners of the paths through the cell's
# output pins, in the functional mode. The scan inputs' hold checks are timed
# there too; the shift mode adds only the scan-enable net, which no swap
# touches, and is read in the summaries.
proc hold_through {cell} {
  set outputs [output_pins $cell]
  set worst 1e30
  if {![llength $outputs]} {
    return $worst
  }
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -scenes $corner -through $outputs \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [slack_ps [$end slack]])}]
    }
  }
  return $worst
}

# Paths below the margin, setup at SS (max) or hold at either corner (min),
# each as the names of its pins from the endpoint back to the clock source.
# The names are taken at once, since the path objects do not outlive the
# next timing query.
proc failing_paths {margin {side max}} {
  set paths {}
  set corners [expr {$side eq "max" ? "slow" : $::env(CORNERS)}]
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
    }
  }
  return $paths
}

summary before

set swapped {}
set taken_back {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [failing_paths $setup_margin]
  puts [format "VT_ECO round %d endpoints_below_margin %d" $round [llength $paths]]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach names $paths {
    foreach cell [data_path_cells $names] {
      set master [get_property [get_cells $cell] ref_name]
      set twin [slvt_twin $master]
      if {$twin ne "" && [lsearch -exact $candidates $cell] < 0
          && ![dict exists $taken_back $cell]} {
        lappend candidates $cell
      }
    }
  }
  puts [format "VT_ECO round %d candidates %d" $round [llength $candidates]]
  if {![llength $candidates]} {
    break
  }
  set changed 0
  foreach cell $candidates {
    set inst [get_cells $cell]
    set master [get_property $inst ref_name]
    set twin [slvt_twin $master]
    set before [hold_through $cell]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set after [hold_through $cell]
    if {$after < min($::hold_floor, $before)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set taken_back $cell [list $master $twin $before $after]
      puts [format "VT_ECO back %s %s hold_ps %.1f to %.1f" $cell $master $before $after]
    } else {
      dict set swapped $cell [list $master $twin]
      incr changed
      puts [format "VT_ECO swap %s %s to %s hold_ps %.1f to %.1f" $cell $master $twin $before $after]
    }
  }
  summary "round_$round"
  if {!$changed} {
    break
  }
}

summary setup_pass

# HOLD PASS
# Cells that the setup pass made faster are left alone.
set slowed {}
set kept {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [failing_paths $hold_target min]
  puts [format "VT_ECO hold round %d paths_below_target %d" $round [llength $paths]]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach names $paths {
    foreach cell [data_path_cells $names] {
      set master [get_property [get_cells $cell] ref_name]
      if {[slower_twin $master] ne "" && [lsearch -exact $candidates $cell] < 0
          && ![dict exists $swapped $cell] && ![dict exists $kept $cell]} {
        lappend candidates $cell
      }
    }
  }
  puts [format "VT_ECO hold round %d candidates %d" $round [llength $candidates]]
  set changed 0
  foreach cell $candidates {
    set inst [get_cells $cell]
    set master [get_property $inst ref_name]
    set twin [slower_twin $master]
    set before [setup_through $cell]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set after [setup_through $cell]
    if {$after < min($::setup_margin, $before)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set kept $cell 1
      puts [format "VT_ECO keep %s %s setup_ps %.1f to %.1f" $cell $master $before $after]
    } else {
      if {![dict exists $slowed $cell]} {
        dict set slowed $cell $master
      }
      incr changed
      puts [format "VT_ECO slow %s %s to %s setup_ps %.1f to %.1f" $cell $master $twin $before $after]
    }
  }
  summary "hold_round_$round"
  if {!$changed} {
    break
  }
}

summary after
puts "VT_ECO swapped [dict size $swapped] taken_back [dict size $taken_back] slowed [dict size $slowed] kept [dict size $kept]"
set out [open $reports/vt_eco_swaps.txt w]
puts $out "# Threshold swaps of the vt_eco stage (flow/vt_eco.tcl): instance, old cell, new cell"
dict for {cell pair} $swapped {
  puts $out "$cell [join $pair { }]"
}
dict for {cell master} $slowed {
  puts $out "$cell $master [get_property [get_cells $cell] ref_name]"
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/vt_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/vt_eco_hold_fast.rpt
write_db $::env(ICU_BUILD)/vt_eco.odb
