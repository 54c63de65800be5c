# SESSIONS
# The stage runs this script four times in new sessions (ICU_ECO_PHASE):
# extract, repair, route and report. Extraction drops the router's patches
# from the wires in memory, so the database that the ECO edits is never
# extracted. The router runs alone, since with the timer and both corners'
# parasitics beside it the session passed 42 GB (run eco-3).
set eco_script [file normalize [info script]]
set reports $::env(ICU_BUILD)/reports
file mkdir $reports
set phase [expr {[info exists ::env(ICU_ECO_PHASE)] ? $::env(ICU_ECO_PHASE) : "stage"}]

# Returns the session's exit code; 3 from the route session asks for another
# attempt (DRT-1231, below).
proc eco_session {phase threads} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set ::env(ICU_ECO_PHASE) $phase
  set start [clock seconds]
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads $threads $::eco_script \
    >@ stdout 2>@ stderr} message options]
  unset ::env(ICU_ECO_PHASE)
  puts [format "ECO phase %s %.1f min" $phase [expr {([clock seconds] - $start) / 60.0}]]
  if {!$failed} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {$phase eq "route" && [lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 3} {
    return 3
  }
  error "ECO phase $phase failed: $message"
}

# ICU_ECO_FROM = route (or report) resumes a stopped round from that phase,
# on the files that the earlier phases left. There is one round: a second one
# on the routed ECO database stopped in repair_design (RSZ-0074, a net whose
# global route misses one of its pins, also after a new global route), and
# a round takes more than an hour.
if {$phase eq "stage"} {
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set phases {extract repair route report}
  if {[info exists ::env(ICU_ECO_FROM)]} {
    set phases [lrange $phases [lsearch $phases $::env(ICU_ECO_FROM)] end]
  }
  foreach step $phases {
    if {$step eq "route"} {
      for {set attempt 1} {[eco_session route $threads] == 3} {incr attempt} {
        if {$attempt == 4} {
          error "ECO detailed route stopped with DRT-1231 in four attempts"
        }
      }
    } else {
      eco_session $step [expr {$step eq "extract" ? 1 : $threads}]
    }
  }
  exit
}

if {$phase eq "extract"} {
  read_db $::env(ICU_BUILD)/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/eco_route.spef
  exit
}

# DETAILED ROUTE
# A routed block can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch. The wires of those nets are destroyed too and
# the router runs again, in a new session: the stopped router keeps 18 GB,
# and a second pass on top of it would not fit. The nets' names collect in
# reports/eco_drt1231_nets.
proc eco_route {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    } else {
      puts "ECO DRT-1231 pin $pin not found"
    }
  }
  if {![llength $nets]} {
    error "ECO detailed route failed: $message"
  }
  set out [open $::reports/eco_drt1231_nets a]
  foreach net [lsort -unique $nets] {
    puts "ECO DRT-1231 net $net: wire to be destroyed, route again"
    puts $out $net
  }
  close $out
  exit 3
}

proc destroy_listed_wires {} {
  if {![file exists $::reports/eco_drt1231_nets]} {
    return
  }
  set in [open $::reports/eco_drt1231_nets r]
  foreach name [lsort -unique [split [string trim [read $in]] "\n"]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO wire of $name destroyed (DRT-1231 earlier)"
    }
  }
  close $in
}

if {$phase eq "route"} {
  read_db $::env(ICU_BUILD)/eco_placed.odb
  # The router takes its layers (M2 to M7) from set_routing_layers.
  source $::env(FASTROUTE_TCL)
  if {[file exists $reports/eco_route_needed]} {
    destroy_listed_wires
    eco_route
    if {[check_antennas]} {
      # No Liberty is loaded here; a failed repair leaves the violations to
      # the antenna report.
      if {[catch {repair_antennas} message]} {
        puts "ECO repair_antennas failed: $message"
      } else {
        eco_route
      }
    }
    check_antennas -report_file $reports/eco_antennas.log
    puts "ECO drc_violations [drt::detailed_route_num_drvs]"
  } else {
    puts "ECO nothing to route"
  }
  write_db $::env(ICU_BUILD)/eco.odb
  exit
}

# TIMING SESSIONS (repair, report)
source [file join [file dirname $eco_script] libraries.tcl]
read_db $::env(ICU_BUILD)/[expr {$phase eq "repair" ? "route.odb" : "eco.odb"}]
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {$phase eq "report"} {
  # eco.odb is written; extraction may now rewrite the wires in memory.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/eco.spef
  set spef $reports/eco.spef
} else {
  set spef $reports/eco_route.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which it picks from the latencies when it is read, so it is read
# once the parasitics are in, as sign-off does.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

source [file join [file dirname $eco_script] clock_trim.tcl]

# REPORTS
# Setup and hold per corner in functional mode of the SDC, hold again with
# scan_en and test_mode free (shift paths), and the pins over Liberty's slew
# and cap limits in both. Neither Liberty nor the SDC limits fanout, and
# counting fanout misses crashed the timer.
proc test_inputs_free {free} {
  foreach port {scan_en test_mode} {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

proc eco_report {stage} {
  foreach mode {func free} {
    test_inputs_free [expr {$mode eq "free"}]
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      # Setup with the test inputs free times scan_en at the functional
      # clock, which no mode does: only hold is reported there.
      set checks [expr {$mode eq "func" ? {setup max hold min} : {hold min}}]
      foreach {check side} $checks {
        puts [format "ECO %s %s %s %s worst_slack_ps %s tns_ps %s" $stage $mode $corner $check \
          [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
          [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
      }
    }
    puts [format "ECO %s %s max_slew_violations %d max_cap_violations %d" \
      $stage $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators \
      > $::reports/eco_${stage}_${mode}_drv.rpt
  }
  test_inputs_free 0
  lassign [worst_leaf_slew] slew where
  puts [format "ECO %s clock_pin_slew_ps %.1f below %s" $stage $slew $where]
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format end > $::reports/eco_${stage}_hold_fast.rpt
}

if {$phase eq "report"} {
  eco_report after
  exit
}

eco_report before
file delete $reports/eco_drt1231_nets

# TIE FANOUT
# Synthesis left one tie cell of each polarity driving constant pins across
# the die (scan_tie_7 reached 67 pins, with 4.5 ns of slew at the far flops
# in sign-off). Each load now gets a tie cell of its own beside it.
proc tie_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

# Only a tie net with more than one load is repaired, since
# repair_tie_fanout replaces every tie cell, shared or not.
proc shared_ties {} {
  set shared 0
  foreach net [tie_nets] {
    if {[llength [$net getITerms]] > 2} {
      incr shared
    }
  }
  return $shared
}

# STATE OF THE ROUTED DESIGN
# Instances and nets by id, with their name, so that a reused id reads as a
# change. A net's state is its pins.
proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getId] [list [$inst getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend pins b[$bterm getId]
    }
    dict set state [$net getId] [list [$net getName] [lsort $pins]]
  }
  return $state
}

set insts_before [inst_state]
set nets_before [net_state]

# CLOCK TREE
# Trimmed to 34 ps on the extracted parasitics, so that 6 ps of the 40 ps
# skew limit are left for the reroute of the nets that the trim changes.
clock_trim 34

# CLOCK LEAVES
# The clock-tree stage sizes leaves on placement estimates, and a routed leaf
# can read far more. Every clock gate whose flops read more than 64 ps of
# clock pin slew at SS on the extraction is split (clock_trim.tcl).
# Sign-off allows 60 ps at TT; in run layout-15 the gate that read 74.9 ps at
# SS on this extraction read 61.5 ps at TT in sign-off, and in layout-16 one
# that read 76.6 ps read 66.0 ps, so 64 ps at SS leaves room for the reroute
# of the split nets and the difference between the extractions. The split
# comes after the trim, which it only speeds up, and inside the incremental
# global route, which routes the new nets when it ends.
global_route -start_incremental
set leaf_split [split_slow_leaves 64.0]
puts "ECO leaf gates split [expr {[llength $leaf_split] / 2}]"

# PARASITICS OF THE REPAIR
# Every net is estimated, and the extraction then replaces the estimate
# wherever a net is routed. A net that the repairs touch is estimated again.
# Without the estimate such a net had no wire at all (EST-0027), and the
# repair of run eco-5 read +0.03 ps where the routed result was -43.0 ps. The
# estimate follows the trim, whose size changes the estimator would not track
# (EST-0104).
# Without a split the estimate comes from the global route. The split nets
# have no global route until the incremental global route ends, and the
# estimate from the global route then stops (EST-0005); ending and starting
# the incremental route to route them left other nets with routes that miss
# pins (RSZ-0074 in repair_design), and an estimate made before the split
# does not follow it (EST-0104). With a split the estimate therefore comes
# from placement. read_spef drops the estimate of every net that the SPEF
# does not hold, so the split nets' estimates join a copy of the extracted
# SPEF for each corner (leaf_spef, clock_trim.tcl), which the session reads.
set corner_spef [dict create]
foreach corner $::env(CORNERS) {
  dict set corner_spef $corner $spef
}
if {[llength $leaf_split]} {
  # The estimator writes one file for each corner, NAME_CORNER.spef.
  estimate_parasitics -placement -spef_file $reports/eco_leaf_estimate.spef
  foreach corner $::env(CORNERS) {
    leaf_spef $spef $reports/eco_leaf_estimate_$corner.spef [leaf_nets $leaf_split] \
      $reports/eco_route_leaf_$corner.spef
    dict set corner_spef $corner $reports/eco_route_leaf_$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $corner_spef $corner]
}
foreach gate $leaf_split {
  puts [format "LEAF %s %s flops %d slew_ps %.1f on the placement estimate" [$gate getName] \
    [[$gate getMaster] getName] [llength [leaf_sinks $gate]] [trim_slew [leaf_pins [leaf_sinks $gate]]]]
}

# REPAIRS
# Slew and cap are repaired with both test inputs free, then setup in the
# functional mode, then hold with the test inputs free again as in
# groute.tcl, so that the scan-enable net and the shift paths are covered.
# The margins leave room for the reroute of the touched nets. The scan flops
# may change size and threshold here: the worst misses of eco-5 started at
# an SDFHx1 whose clock-to-output was 109 ps at SS.
unset_dont_use [get_lib_cells */SDFH*]
set shared [shared_ties]
puts "ECO shared tie nets $shared"
if {$shared} {
  set ties_before [llength [tie_nets]]
  foreach {variable} {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($variable) cell port
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
  }
  puts "ECO tie nets before $ties_before after [llength [tie_nets]]"
}
test_inputs_free 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
test_inputs_free 0
repair_timing -setup -setup_margin 5 -max_iterations 1500 -verbose
test_inputs_free 1
repair_timing -hold -hold_margin 5 -verbose
test_inputs_free 0

# PLACEMENT
# Unchanged cells are LOCKED, so that only new and resized cells move. Those
# keep a site of padding on each side: a cell that abuts routed cells changes
# their pin-access patterns, and an ECO route then stopped with DRT-1231 on
# nets it had not touched (runs/signoff_2.rst).
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $insts_before $id]
      && [lrange [dict get $insts_before $id] 0 1] eq [list [$inst getName] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![$inst isFixed]} {
    lappend moved $inst
  }
}
puts "ECO new or resized cells [llength $moved]"
if {[llength $moved]} {
  foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $moved {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# New nets, nets whose pins changed, and every net of a new, resized or moved
# cell lose their wires; the global router gives them new guides.
set insts_after [inst_state]
set nets_after [net_state]
set changed [dict create]
dict for {id value} $nets_after {
  if {![dict exists $nets_before $id] || [dict get $nets_before $id] ne $value} {
    dict set changed $id 1
  }
}
dict for {id value} $insts_after {
  if {![dict exists $insts_before $id] || [dict get $insts_before $id] ne $value} {
    foreach iterm [[$block findInst [lindex $value 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getId] 1
      }
    }
  }
}
set destroyed 0
foreach id [dict keys $changed] {
  set wire [[odb::dbNet_getNet $block $id] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO changed nets [dict size $changed], wires destroyed $destroyed"
# With 1,402 nets to route again, the incremental global route of eco-6
# ended in congestion (GRT-0116), which the global route of groute-4 did not
# show. The overflow is left to the detailed router, which routed that round
# without violations.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

file delete $reports/eco_route_needed
if {[llength $moved] || [dict size $changed]} {
  close [open $reports/eco_route_needed w]
}
write_db $::env(ICU_BUILD)/eco_placed.odb
