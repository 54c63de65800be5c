source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/pdn.odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Timing-driven placement works in the functional mode as the SDC sets it
# (scan_en and test_mode at 0). With them free, the scan enable would be timed
# to every SE pin at the functional period, which no mode does.
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Flops are ordered along columns of the die, up one column and down the next,
# and the order is cut into equal chains. The reset synchronizer's stages stay
# together in their own order, so that its first stage is never a chain end and
# feeds no scan input but that of its own second stage.
proc driven_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# The scan outputs were tied low in the RTL. Once a port is moved to its chain,
# the tie and any buffer left driving nothing are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

set scan_cell $::env(ICU_SCAN_CELL)
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lappend flops $inst
  }
}

set synchronizer {}
set net [[$block findBTerm rst_n] getNet]
while {1} {
  set next {}
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] eq $scan_cell
        && [string match u_reset.* [$inst getName]] && [lsearch -exact $synchronizer $inst] < 0} {
      lappend next $inst
    }
  }
  if {[llength $next] != 1} {
    break
  }
  lappend synchronizer [lindex $next 0]
  set net [[[lindex $next 0] findITerm QN] getNet]
  if {$net eq "NULL"} {
    break
  }
}
if {[llength $synchronizer] < 2} {
  error "reset synchronizer not found from rst_n (stages found: [llength $synchronizer])"
}
puts "SCAN synchronizer [lmap inst $synchronizer {$inst getName}]"

set column_width 2.16
set keyed {}
foreach inst $flops {
  if {[lsearch -exact [lrange $synchronizer 1 end] $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($column_width * $dbu))}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $key $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set inst [lindex $entry 2]
  if {$inst eq [lindex $synchronizer 0]} {
    lappend order $synchronizer
  } else {
    lappend order [list $inst]
  }
}

set chain_count $::env(ICU_SCAN_CHAINS)
set total [llength $flops]
set chains {}
set chain {}
set length 0
set index 0
foreach unit $order {
  lappend chain {*}$unit
  incr length [llength $unit]
  if {$length >= ($index + 1) * $total / double($chain_count) && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "built [llength $chains] chains, not $chain_count"
}

set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set tied_name [$tied getName]
  $port disconnect
  $port connect $net
  remove_unloaded $tied
  # Synthesis may share the tie net with other constant pins; it then stays,
  # and keeps the port's name unless renamed, which a written netlist merges
  # with the port.
  set left [$block findNet $tied_name]
  if {$left ne "NULL" && [llength [$left getBTerms]] == 0} {
    $left rename "scan_tie_$index"
  }
  puts "SCAN chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}

# Cells added since the power grid stage have no supply connection yet.
global_connect
write_db $::env(ICU_BUILD)/global_place.odb

# PORT BUFFERS
# Both test inputs are freed from here on, so that port buffering and repair
# also build the scan enable tree and see the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports

# TIE CELLS
# Synthesis leaves one tie cell of each polarity for all constant pins, and
# the scan stitch adds the pins that the scan outputs left (run signoff-1: one
# TIELOx1 drove 67 pins across the die with 4.5 ns of slew). Each constant pin
# gets a tie cell of its own beside it.
foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# REPAIR AND LEGALIZATION
# Setup is repaired here in the functional mode, since the cells that
# synthesis chose for the merge-buffer sum are sized for no wire (run place-8:
# -92.3 ps before this repair, -0.7 ps after it).
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -max_iterations 1500 -verbose
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "PLACE setup worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1] tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"

write_db $::env(ICU_BUILD)/placed.odb
