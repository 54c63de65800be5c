# Usage: make -f flow/flow.mk flow_script FLOW_SCRIPT=scripts/hold_shift.tcl
# with ICU_HOLD_STAGE set to groute, route and then compare. The first two
# time every hold endpoint on groute.odb (global-route estimates) and on
# route.odb (extracted), and compare prints the loss between them.

set stage [expr {[info exists ::env(ICU_HOLD_STAGE)] ? $::env(ICU_HOLD_STAGE) : "compare"}]
set reports $::env(ICU_BUILD)/reports
file mkdir $reports

proc table_file {stage} {
  return $::env(ICU_BUILD)/reports/hold_shift_$stage.txt
}

proc write_table {stage} {
  set out [open [table_file $stage] w]
  foreach mode {func free} {
    if {$mode eq "free"} {
      unset_case_analysis [get_ports scan_en]
      unset_case_analysis [get_ports test_mode]
    }
    foreach corner $::env(CORNERS) {
      set count 0
      foreach path [find_timing_paths -path_delay min -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
        set pin [get_full_name [get_property $path endpoint]]
        puts $out [format "%s %s %.2f %s" $mode $corner [get_property $path slack] $pin]
        incr count
      }
      puts "HOLD_SHIFT $stage $mode $corner endpoints $count"
    }
    if {$mode eq "free"} {
      set_case_analysis 0 [get_ports scan_en]
      set_case_analysis 0 [get_ports test_mode]
    }
  }
  close $out
}

proc read_table {stage} {
  set table [dict create]
  set in [open [table_file $stage] r]
  while {[gets $in line] >= 0} {
    lassign $line mode corner slack pin
    dict set table "$mode $corner $pin" $slack
  }
  close $in
  return $table
}

# Value at fraction q of a sorted list (nearest rank).
proc quantile {sorted q} {
  set n [llength $sorted]
  set i [expr {min($n - 1, max(0, int(ceil($q * $n)) - 1))}]
  return [lindex $sorted $i]
}

proc summarize {label losses} {
  set n [llength $losses]
  if {$n == 0} {
    puts "HOLD_SHIFT $label n 0"
    return
  }
  set sorted [lsort -real $losses]
  set sum 0.0
  foreach l $losses { set sum [expr {$sum + $l}] }
  set lost 0
  foreach l $losses { if {$l > 0} { incr lost } }
  puts [format "HOLD_SHIFT %-28s n %6d mean %6.2f p50 %6.2f p90 %6.2f p99 %6.2f p99.9 %6.2f worst_loss %6.2f best_gain %6.2f losing %5.1f%%" \
    $label $n [expr {$sum / $n}] [quantile $sorted 0.5] [quantile $sorted 0.9] \
    [quantile $sorted 0.99] [quantile $sorted 0.999] [lindex $sorted end] \
    [expr {-[lindex $sorted 0]}] [expr {100.0 * $lost / $n}]]
}

if {$stage eq "groute" || $stage eq "route"} {
  source $::env(PROJECT_ROOT)/flow/libraries.tcl
  read_db $::env(ICU_BUILD)/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  source $::env(SET_RC_TCL)
  if {$stage eq "groute"} {
    source $::env(FASTROUTE_TCL)
    if {![grt::have_routes]} {
      error "groute.odb holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    # Extraction rewrites the wires in memory; this session writes no database.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/hold_shift_route.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $reports/hold_shift_route.spef
    }
  }
  write_table $stage
} else {
  # Loss is global-route slack minus extracted slack: positive where detailed
  # routing took hold slack away. "near" keeps the endpoints within 20 ps of
  # the corner's worst slack at global route, those that hold repair left
  # with little to spare, whose loss is what the margin has to cover. For a
  # margin M, "misses" counts the endpoints that would end below 0 had every
  # endpoint been raised to at least M ps at global route with its loss
  # unchanged, and "below" those under M at global route (what a repair to M
  # would have to buffer beyond the present state).
  set groute [read_table groute]
  set route [read_table route]
  foreach mode {func free} {
    foreach corner $::env(CORNERS) {
      set rows {}
      set missing 0
      set floor 1e9
      dict for {key gslack} $groute {
        lassign $key m c pin
        if {$m ne $mode || $c ne $corner} continue
        if {![dict exists $route $key]} {
          incr missing
          continue
        }
        set rslack [dict get $route $key]
        lappend rows [list [expr {$gslack - $rslack}] $gslack $rslack $pin]
        set floor [expr {min($floor, $gslack)}]
      }
      set all {}
      set near {}
      foreach row $rows {
        lassign $row loss gslack
        lappend all $loss
        if {$gslack < $floor + 20.0} {
          lappend near $loss
        }
      }
      summarize "$mode $corner all" $all
      summarize [format "%s %s near(<%.0fps)" $mode $corner [expr {$floor + 20.0}]] $near
      puts "HOLD_SHIFT $mode $corner endpoints only at global route $missing"
      foreach margin {10 12 14 16 18 20 25} {
        set misses 0
        set below 0
        foreach row $rows {
          lassign $row loss gslack
          if {$gslack < $margin} { incr below }
          if {max($gslack, $margin) - $loss < 0} { incr misses }
        }
        puts "HOLD_SHIFT $mode $corner margin $margin below $below misses $misses"
      }
      foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
        lassign $row loss gslack rslack pin
        puts [format "HOLD_SHIFT %s %s top_loss %6.2f groute %7.2f route %7.2f %s" \
          $mode $corner $loss $gslack $rslack $pin]
      }
    }
  }
}
