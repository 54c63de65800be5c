source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports $::env(ICU_BUILD)/reports

# TIE FANOUT
# Synthesis left one tie cell of each polarity driving constant pins across
# the die (scan_tie_7 reached 67 pins, with 4.5 ns of slew at the far flops
# in sign-off). Each load now gets a tie cell of its own beside it. The
# routed cells are locked, so that only the new tie cells move, and only the
# tie nets are routed again.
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

set shared [shared_ties]
puts "ECO shared tie nets $shared"
if {$shared} {
  set before [llength [tie_nets]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach {variable} {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($variable) cell port
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set nets [tie_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO tie nets before $before after [llength $nets]"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  # DETAILED ROUTE
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log -verbose 1
  check_antennas -report_file $reports/eco_antennas.log
  puts "ECO drc_violations [drt::detailed_route_num_drvs]"
}

write_db $::env(ICU_BUILD)/eco.odb
