source $::env(PROJECT_ROOT)/flow/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL $message"
  puts "FAIL port insertion not measured"
  exit 1
}

set corner [setting ICU_PORT_CORNER ""]
set input [setting ICU_PORT_INPUT $::env(ICU_BUILD)/final/final.odb]
set spef [setting ICU_PORT_SPEF $::env(ICU_BUILD)/final/final.spef]

# CORNER
# Every standard-cell library must carry the requested corner's tag. The SRAM
# views have no tag, since they are typical only.
if {$corner ni {slow fast}} {
  stop "ICU_PORT_CORNER must be slow or fast, not '$corner'"
}
set tag [dict get {slow SS fast FF} $corner]
if {$::env(CORNERS) ne $corner || [sta::scenes] ne $corner} {
  stop "the session must load the $corner corner alone, not CORNERS='$::env(CORNERS)' (scenes '[sta::scenes]')"
}
set tagged 0
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set name [[$libraries next] name]
  if {![string match asap7sc7p5t_* $name]} {
    continue
  }
  if {![regexp {_(SS|TT|FF)_} $name -> found]} {
    stop "no corner tag in library $name"
  }
  if {$found ne $tag} {
    stop "library $name belongs to $found, not to the requested $corner corner ($tag)"
  }
  incr tagged
}
$libraries finish
if {!$tagged} {
  stop "no $tag standard-cell library is loaded"
}
puts "PORT corner $corner ($tag), $tagged standard-cell libraries"

# INPUTS
foreach file [list $input $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}
read_db $input
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
puts "PORT input $input"

# REGISTERS AND CLOCK PINS
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set block [ord::get_db_block]

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ram
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[dict exists $::clock_pins [$inst getName]]} {
    return register
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    stop "[$inst getName] ([$master getName]) is not among the timer's registers"
  }
  return logic
}

# PORT REGISTERS
# Inputs forward and outputs backward through combinational cells, up to the
# first register, clock gate or RAM. The clock, the asynchronous reset and the
# two test-mode pins are left out. rst_n is bounded without clock latency, and
# scan_en and test_mode are held by case analysis in func.
set skipped {clk rst_n scan_en test_mode}
set ends {}
set depths {}
set port_count {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  set group [regsub {\[\d+\]$} $port ""]
  if {$group in $skipped} {
    continue
  }
  dict incr port_count $group
  set direction [$bterm getIoType]
  set queue [list [list [$bterm getNet] 0]]
  set seen {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$direction eq "INPUT"} {
      set cells {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach inst $cells {
      set type [kind $inst]
      if {$type ne "logic"} {
        dict set ends $type [$inst getName] $group 1
        if {![dict exists $depths $group] || $depth > [dict get $depths $group]} {
          dict set depths $group $depth
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {$direction eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}

set registers {}
if {[dict exists $ends register]} {
  set registers [dict keys [dict get $ends register]]
}
dict for {group count} $port_count {
  set reached 0
  foreach name $registers {
    if {[dict exists $ends register $name $group]} {
      incr reached
    }
  }
  set depth [expr {[dict exists $depths $group] ? [dict get $depths $group] : "-"}]
  puts [format "PORT reach %-14s ports %3d registers %4d cells on the way at most %s" $group $count $reached $depth]
  if {!$reached} {
    puts "PORT warning: no register reached from $group"
  }
}
foreach type {gate ram} {
  set count [expr {[dict exists $ends $type] ? [dict size [dict get $ends $type]] : 0}]
  puts "PORT port paths also end on $count [dict get {gate {clock gates} ram {RAM macros}} $type], left out of the figures"
}
puts "PORT registers [llength $registers]"
if {![llength $registers]} {
  stop "no port register found in $input"
}
foreach name $registers {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp {^(SDFL|DFFL|DHL|DLL)} $master]} {
    stop "port register $name ($master) is not clocked on the rising edge"
  }
}

# CLOCK PATHS
# The driver of every clock net from clk down to each port register, as the
# timer names it.
set clock_drivers {}
foreach name $registers {
  set net [[sta::sta_to_db_pin [dict get $clock_pins $name]] getNet]
  while {$net ne "NULL" && ![dict exists $clock_drivers [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {"clk" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
        stop "clock net [$net getName] of $name has no driver"
      }
      dict set clock_drivers [$net getName] clk
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    dict set clock_drivers [$net getName] [string map {\\ {}} [$inst getName]/[[$driver getMTerm] getName]]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      stop "$master ([$inst getName]) on the clock path of $name"
    }
  }
}
puts "PORT clock nets above the port registers [dict size $clock_drivers]"

# PARASITICS
# Every clock net above the port registers must be extracted. Other drivers
# without parasitics are listed and do not change the clock arrival.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections [regexp -inline -all {Found (\d+) (unannotated|partially unannotated) drivers\.?\s*((?:(?!Found )\S+\s*)*)} $annotation]
set missing {}
set counts {}
foreach {all count kind names} $sections {
  dict set counts $kind $count
  set names [string map {\\ {}} $names]
  if {$kind eq "unannotated" && [llength $names] != $count} {
    stop "report_parasitic_annotation lists [llength $names] names for $count unannotated drivers"
  }
  lappend missing {*}$names
}
if {![dict exists $counts unannotated] || ![dict exists $counts {partially unannotated}]} {
  stop "report_parasitic_annotation gave no driver counts: [string range $annotation 0 400]"
}
puts "PORT parasitics $spef, [dict get $counts unannotated] drivers without and\
  [dict get $counts {partially unannotated}] with partial parasitics"
foreach name [lrange [lsort -unique $missing] 0 9] {
  puts "PORT not extracted $name"
}
set bare {}
foreach name $missing {
  dict set bare $name 1
}
dict for {net driver} $clock_drivers {
  if {[dict exists $bare $driver]} {
    stop "clock net $net (driver $driver) has no or partial parasitics in $spef"
  }
}

# ARRIVALS
# The early and late arrival of the rising edge at each clock pin, derates
# included. Their midpoint is what the port budgets of the SDC count from.
report_worst_slack -max
report_worst_slack -min
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      stop "no propagated clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  lassign $times early late
  return [list [expr {($early + $late) / 2}] $early $late]
}

proc summary {label values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%-22s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label $count \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set middle {}
set early {}
set late {}
set ranked {}
set by_group {}
set by_edge {}
set edges {force west pos east status east scan south}
foreach name $registers {
  set pin [dict get $clock_pins $name]
  lassign [arrival $pin] mid first last
  lappend middle $mid
  lappend early $first
  lappend late $last
  lappend ranked [list $mid [get_full_name $pin]]
  set sides {}
  foreach group [dict keys [dict get $ends register $name]] {
    dict lappend by_group $group $mid
    dict set sides [dict get $edges [lindex [split $group _] 0]] 1
  }
  foreach side [dict keys $sides] {
    dict lappend by_edge $side $mid
  }
}
dict for {group values} $by_group {
  puts "PORT group [summary $group $values]"
}
dict for {side values} $by_edge {
  puts "PORT edge  [summary $side $values]"
}
puts "PORT early [summary {port registers} $early]"
puts "PORT late  [summary {port registers} $late]"
set ranked [lsort -real -index 0 $ranked]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
  puts [format "PORT register %6.1f ps %s" {*}$entry]
}

# The mean over every flop, clock gates and RAMs left out, is the reference of
# the SDC's port budgets.
set everything {}
dict for {name pin} $clock_pins {
  if {[kind [$block findInst $name]] eq "register"} {
    lappend everything [lindex [arrival $pin] 0]
  }
}
puts "PORT all    [summary {all flops} $everything]"

set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
set reference [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
puts [format "FIGURE port_insertion_%s_ps mean %.1f min %.1f max %.1f" $tag $mean \
  [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
puts [format "FIGURE port_insertion_%s_offset_ps %.1f (port registers less all flops)" $tag [expr {$mean - $reference}]]
puts "PASS port insertion at $corner measured on [llength $registers] port registers"
