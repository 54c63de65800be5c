source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/placed.odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
# Both test inputs stay free, as in placement, so that the scan enable tree
# and the shift paths also get their hold repair here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE RC
# The platform estimates clock wires at 51 ohm/um, more than any routing layer
# has. The tree is routed on M4 to M7 and sized with the RC of M5.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS OFF
# The tree builder puts macro clock pins on a tree of their own and clocks them
# well ahead of the flops. The RAMs are taken off the clock here and hung on
# the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set ram_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend ram_pins $inst $iterm
    $iterm disconnect
  }
}
set ram_pin_count [llength [concat {*}[dict values $ram_pins]]]
if {[dict size $ram_pins] != 9 || $ram_pin_count != 17} {
  error "expected 17 clock pins on 9 RAMs, found $ram_pin_count on [dict size $ram_pins]"
}

# TREE
# The clock reaches most flops through a clock gate (ICGx1, about 55 ps at SS)
# and about seven buffer levels, so the tree uses SLVT buffers to stay inside
# the insertion target. They are a few hundred cells against the SLVT cap. A
# BUFx12 leaf drives a cluster of up to 30 SDFH clock pins (0.43 fF each)
# within 40 um, about 25 fF with the wire.
set tree_buffer BUFx12_ASAP7_75t_SL
set strong_buffer BUFx24_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf $strong_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# CLOCK ENTRY
# The SDC drives clk with a BUFx4, which is too weak for the long wire from the
# south pin to the tree roots near the centre. A BUFx24 at the pin takes over
# that wire. It is common to every sink, so skew does not change.
set entry_pin [lindex [[$block findBTerm clk] getBPins] 0]
set entry_box [$entry_pin getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$entry_box yMax] / double($dbu) + 1.0}]
insert_buffer -buffer_cell $strong_buffer -net clk -location [list $entry_x $entry_y] \
  -buffer_name clock_entry_buffer -net_name clock_entry
set entry_buffer [[lindex [$root_net getITerms] 0] getInst]
set entry_net [[$entry_buffer findITerm Y] getNet]
$entry_net setSigType CLOCK

# TREE QUERIES
# Leaves are the buffers that drive flop clock pins. The walk from the clock
# entry passes clock gates only when asked, so a RAM is never hung below one.
proc tree_leaves {root_net through_gates} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set drives_flops 1
        continue
      }
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {$through_gates && [string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      # Dummy loads that balance a level have no output net.
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$drives_flops} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Mean arrival and worst slew over the clock pins that a buffer drives, and
# the arrival at its input.
proc driver_timing {driver} {
  set total 0.0
  set count 0
  set slew 0.0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    set total [expr {$total + [late_arrival $pin]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    incr count
  }
  set input [late_arrival [sta_pin [$driver findITerm A]]]
  return [list [expr {$total / $count}] $slew $input]
}

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::find_timing
}

# RAM CLOCK DRIVERS
# Each RAM gets a buffer of its own (a bank's two clock pins load 50 fF),
# placed beside its clock pins outside the halo. It starts on the input net of
# the nearest leaf of the free tree, and the trim below picks its tap level and
# size.
set leaves [tree_leaves $entry_net 0]
if {![llength $leaves]} {
  error "no leaf of the free clock tree was found"
}
set strong_master [$db findMaster $strong_buffer]
set halo [expr {2 * $dbu}]
set ram_drivers {}
dict for {inst iterms} $ram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$strong_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set name "[$inst getName]_clock"
  set driver [odb::dbInst_create $block $strong_master "${name}_buffer"]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$driver findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm connect $output_net
  }
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  $driver setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $driver setPlacementStatus PLACED
  dict set ram_drivers $driver $nearest
}

# LEAF TRIM
# The tree builder balances gated and free branches only coarsely, and leaves
# far from the entry come late. Every leaf and RAM driver is timed at each
# trim size. Each leaf then takes the size that brings its sinks closest to a
# common target, the earliest arrival that the latest leaf can reach, and a
# leaf that stays more than 10 ps early at its slowest size gets a BUFx4f in
# front of it. Sizes whose sink slew at SS passes 60 ps are not used, which
# keeps clock pin slew well inside the 60 ps allowed at the typical corner.
set all_leaves [tree_leaves $entry_net 1]
set trimmed [concat $all_leaves [dict keys $ram_drivers]]
set trim_sizes {BUFx24 BUFx16f BUFx12 BUFx8 BUFx6f BUFx4f}
set slew_limit 60.0
set delays {}
foreach size $trim_sizes {
  set master [$db findMaster ${size}_ASAP7_75t_SL]
  foreach driver $trimmed {
    $driver swapMaster $master
  }
  update_clock_timing
  foreach driver $trimmed {
    lassign [driver_timing $driver] sinks slew input
    if {$slew <= $slew_limit} {
      dict set delays $driver $master [expr {$sinks - $input}]
    }
  }
}
foreach driver $trimmed {
  if {![dict exists $delays $driver]} {
    error "no trim size keeps the sink slew of [$driver getName] within $slew_limit ps"
  }
}

# Taps for a RAM driver: the buffers from its nearest leaf up to the entry,
# where the driver's input joins the buffer's input net. A padded leaf is
# passed over, so that no pad drives a RAM.
proc ram_taps {leaf} {
  global entry_buffer padded
  set taps {}
  set buffer $leaf
  while {[string match BUF* [[$buffer getMaster] getName]] && $buffer ne $entry_buffer} {
    if {[lsearch -exact $padded $buffer] < 0} {
      lappend taps $buffer
    }
    set upstream [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set buffer [$upstream getInst]
  }
  return $taps
}

# A RAM driver takes the tap level and size closest to the target. Returns
# the largest error left.
proc place_ram_drivers {} {
  global ram_drivers delays target
  set worst 0.0
  dict for {driver nearest} $ram_drivers {
    set best ""
    foreach tap [ram_taps $nearest] {
      set input [late_arrival [sta_pin [$tap findITerm A]]]
      dict for {master delay} [dict get $delays $driver] {
        set error [expr {abs($input + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best [list $tap $master]
          set best_error $error
        }
      }
    }
    lassign $best tap master
    set input [$driver findITerm A]
    $input disconnect
    $input connect [[$tap findITerm A] getNet]
    $driver swapMaster $master
    set worst [expr {max($worst, $best_error)}]
  }
  return $worst
}

# The RAM drivers load the nets they tap, so they are chosen again in every
# round, before the leaves, and once more on the final leaf sizes.
set tree_master [$db findMaster $tree_buffer]
foreach driver $trimmed {
  $driver swapMaster $tree_master
}
set target ""
set padded {}
set pad_master [$db findMaster BUFx4f_ASAP7_75t_SL]
for {set round 0} {$round < 3} {incr round} {
  update_clock_timing
  set inputs {}
  foreach driver $all_leaves {
    dict set inputs $driver [lindex [driver_timing $driver] 2]
  }
  if {$target eq ""} {
    set target 0.0
    foreach driver $all_leaves {
      set earliest [tcl::mathfunc::min {*}[dict values [dict get $delays $driver]]]
      set target [expr {max($target, [dict get $inputs $driver] + $earliest)}]
    }
  }

  set ram_error [place_ram_drivers]

  set pads 0
  foreach driver $all_leaves {
    set input [dict get $inputs $driver]
    set best ""
    dict for {master delay} [dict get $delays $driver] {
      set error [expr {abs($input + $delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $driver swapMaster $best
    set latest [expr {$input + [tcl::mathfunc::max {*}[dict values [dict get $delays $driver]]]}]
    if {$latest < $target - 10.0 && [lsearch -exact $padded $driver] < 0} {
      set leaf_input [$driver findITerm A]
      set parent_net [$leaf_input getNet]
      set pad [odb::dbInst_create $block $pad_master "[$driver getName]_pad"]
      set pad_net [odb::dbNet_create $block "[$driver getName]_pad"]
      $pad_net setSigType CLOCK
      $leaf_input disconnect
      $leaf_input connect $pad_net
      [$pad findITerm A] connect $parent_net
      [$pad findITerm Y] connect $pad_net
      lassign [$driver getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend padded $driver
      incr pads
    }
  }

  puts [format "CTS trim round %d target_ps %.1f pads %d worst_ram_error_ps %.1f" \
    $round $target $pads $ram_error]
}
update_clock_timing
puts [format "CTS trim final worst_ram_error_ps %.1f" [place_ram_drivers]]
global_connect

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again with the tree in place. The test inputs stay free as above.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_clock_latency

# TIMING REPAIR
# The RAM inputs need 50 ps of hold at every corner with all their pins on one
# edge, and hold reads a few ps worse on routed parasitics than here, so hold is
# repaired with a margin. Setup is repaired first so that hold buffers are not
# undone by resizing.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

# FIGURES
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "CTS %s %s worst_slack_ps %s tns_ps %s" $corner $check \
      [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
  }
}
report_clock_latency

write_db $::env(ICU_BUILD)/cts.odb
