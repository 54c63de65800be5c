source $::env(PROJECT_ROOT)/flow/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The targets are the specification's: skew at most 40 ps and insertion at
# most 350 ps at SS once the tree is built.
set input [setting ICU_CLOCK_INPUT $::env(ICU_BUILD)/cts.odb]
set spef [setting ICU_CLOCK_SPEF ""]
set skew_limit [setting ICU_CLOCK_SKEW_LIMIT 40]
set insertion_limit [setting ICU_CLOCK_INSERTION_LIMIT 350]

if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne "slow"} {
  puts "FAIL clock report needs the slow corner alone (CORNERS=slow), not '$::env(CORNERS)'"
  exit 1
}

# TIMING SETUP
read_db $input
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  # Before routing the clock wires are estimated with M5's RC, as the tree
  # was built.
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires at M5"
}

# SINKS
# Every flop clock pin and every RAM clock pin. Clock gates are part of the
# tree, not sinks of it.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] [list flop $pin]
  }
}
set ram_count 0
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] [list ram $pin]
      incr ram_count
    }
  }
}

# GATE OF EACH SINK
# The clock gate above a sink, found through the tree's buffers, or "free".
proc clock_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

# TREE CELLS
# Buffers and clock gates reached from the clock port, dummy loads included.
set tree_cells {}
set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    dict incr tree_cells $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# LATENCY
# The late arrival of the rising edge at each sink, derates included.
report_worst_slack -max
set failures {}
set latencies {}
set groups {}
dict for {name entry} $sinks {
  lassign $entry kind pin
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend failures "no propagated clock arrival at $name"
    continue
  }
  set latency [sta::time_sta_ui [$path arrival]]
  lappend latencies [list $latency $name $kind]
  if {$kind eq "flop"} {
    dict lappend groups [clock_group $pin] $latency
  }
}
if {![llength $latencies]} {
  lappend failures "no clock sink found"
}
if {$ram_count != 17} {
  lappend failures "expected 17 RAM clock pins on the clock, found $ram_count"
}

puts "CLOCK input $input"
puts "CLOCK parasitics $parasitics"
if {[llength $latencies]} {
  set ranked [lsort -real -index 0 $latencies]
  lassign [lindex $ranked 0] earliest earliest_name
  lassign [lindex $ranked end] latest latest_name
  set skew [expr {$latest - $earliest}]
  set flop_times {}
  foreach entry $ranked {
    lassign $entry latency name kind
    if {$kind eq "ram"} {
      puts [format "CLOCK ram_pin %-45s %7.1f ps" $name $latency]
    } else {
      lappend flop_times $latency
    }
  }
  set flop_count [llength $flop_times]
  set mean [expr {[tcl::mathop::+ {*}$flop_times] / max(1, $flop_count)}]
  dict for {master count} $tree_cells {
    puts [format "CLOCK tree_cells %-24s %5d" $master $count]
  }
  puts [format "CLOCK sinks %d (flops %d, RAM pins %d)" [llength $ranked] $flop_count $ram_count]
  puts [format "CLOCK flop_latency_ps min %.1f mean %.1f max %.1f" \
    [tcl::mathfunc::min {*}$flop_times] $mean [tcl::mathfunc::max {*}$flop_times]]
  dict for {group times} $groups {
    puts [format "CLOCK group %-32s sinks %5d latency_ps min %.1f mean %.1f max %.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
  puts [format "CLOCK earliest %.1f ps at %s" $earliest $earliest_name]
  puts [format "CLOCK latest %.1f ps at %s" $latest $latest_name]
  puts [format "FIGURE clock_skew_ps %.1f" $skew]
  puts [format "FIGURE clock_insertion_ps %.1f" $latest]
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %s ps" $latest $insertion_limit]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL clock tree against skew $skew_limit ps and insertion $insertion_limit ps"
  exit 1
}
puts "PASS clock tree against skew $skew_limit ps and insertion $insertion_limit ps"
