set part $::env(ICU_CHECK_PART)
set views $::env(ICU_CHECK_VIEWS)
set work $::env(ICU_CHECK_WORK)
set design pilaster_icu

# Model arcs may differ from the block by at most this many ps. It is kept
# under the hold uncertainty (8 ps), because an arc that is off by more can
# hide a hold miss at the top.
set tolerance 5.0

set failures 0
proc pass {check text} {
  puts "CHECK VIEWS PASS $check $text"
}
proc fail {check text} {
  incr ::failures
  puts "CHECK VIEWS FAIL $check $text"
}
proc info_line {check text} {
  puts "CHECK VIEWS INFO $check $text"
}
proc finish {} {
  puts "CHECK VIEWS DONE $::part $::failures failed"
  exit
}

# The shell driver fails a reading step that prints a warning.
proc reading {name script} {
  puts "CHECK VIEWS READ START $name"
  uplevel 1 $script
  puts "CHECK VIEWS READ END $name"
}

proc need_file {check path} {
  if {![file readable $path]} {
    fail $check "cannot read $path"
    finish
  }
}

proc corner_tag {} {
  if {[llength $::env(CORNERS)] != 1} {
    fail corner "one corner a session, not '$::env(CORNERS)'"
    finish
  }
  return [dict get {slow ss fast ff} $::env(CORNERS)]
}

proc read_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trim $text] \n]
}

# Hand-off SDC with continuation lines joined, one command a line.
proc sdc_commands {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text { } text
  return [split $text \n]
}

# Figures of each port from the clk port's edge at 0 ps: input setup and hold
# and output clock-to-output, late and early, by the data edge at the port.
# Both sides are measured with zero port delays and no uncertainty, so a
# figure is the period less the worst slack (setup, late output), the negated
# slack (hold) or the slack itself (early output). A port without a
# constrained path gets none.
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_figures {path period} {
  set sink [open $path w]
  foreach port [all_inputs -no_clocks] {
    foreach {figure delay} {setup max hold min} {
      set values {}
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_from $port -path_delay $delay]
        if {$slack eq ""} {
          lappend values none
        } elseif {$figure eq "setup"} {
          lappend values [format %.3f [expr {$period - $slack}]]
        } else {
          lappend values [format %.3f [expr {-$slack}]]
        }
      }
      puts $sink "[get_full_name $port] $figure $values"
    }
  }
  foreach port [all_outputs] {
    foreach {figure delay} {late max early min} {
      set values {}
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_to $port -path_delay $delay]
        if {$slack eq ""} {
          lappend values none
        } elseif {$figure eq "late"} {
          lappend values [format %.3f [expr {$period - $slack}]]
        } else {
          lappend values [format %.3f $slack]
        }
      }
      puts $sink "[get_full_name $port] $figure $values"
    }
  }
  close $sink
}

# Model figures against block figures, by figure: arcs compared, largest
# difference and where, and the misses. Ports untimed on both sides are
# listed apart.
proc compare_figures {model_path block_path} {
  set block {}
  foreach line [read_lines $block_path] {
    dict set block [lrange $line 0 1] [lrange $line 2 3]
  }
  set result [dict create untimed {}]
  foreach figure {setup hold late early} {
    dict set result $figure [list 0 0.0 "" {}]
  }
  foreach line [read_lines $model_path] {
    set key [lrange $line 0 1]
    set figure [lindex $line 1]
    lassign [dict get $result $figure] count largest largest_at misses
    if {![dict exists $block $key]} {
      lappend misses "[join $key] (no block figure)"
      dict set result $figure [list $count $largest $largest_at $misses]
      continue
    }
    foreach edge {rise fall} model [lrange $line 2 3] reference [dict get $block $key] {
      if {$model eq "none" && $reference eq "none"} {
        dict lappend result untimed "[join $key] $edge"
      } elseif {$model eq "none" || $reference eq "none"} {
        lappend misses "[join $key] $edge: model $model, block $reference"
      } else {
        incr count
        set difference [expr {abs($model - $reference)}]
        if {$difference > $largest} {
          set largest $difference
          set largest_at "[join $key] $edge"
        }
        if {$difference > $::tolerance} {
          lappend misses [format "%s %s: model %.1f, block %.1f ps" [join $key] $edge $model $reference]
        }
      }
    }
    dict set result $figure [list $count $largest $largest_at $misses]
  }
  return $result
}

proc zero_port_delays {} {
  set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
  set_output_delay 0 -clock core_clk [all_outputs]
}

# BLOCK TIMING
# The final netlist and the corner's SPEF with the hand-off functional SDC,
# changed as the model was made: no driving cells (the model's arcs start at
# the clk pin), the scan pins free, zero port delays and no uncertainty. The
# max-delay exception on rst_n is dropped, because a Liberty arc cannot carry
# it, so the model's rst_n setup is compared with the synchronizer's own
# clocked setup. Its hold stays a false path.
if {$part eq "block"} {
  set tag [corner_tag]
  source $::env(PROJECT_ROOT)/flow/libraries.tcl
  set netlist $views/$design.v
  set spef $views/${design}_$tag.spef
  set sdc $views/${design}_func.sdc
  foreach path [list $netlist $spef $sdc] {
    need_file block_$tag $path
  }

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  reading netlist_$tag {
    read_verilog $netlist
    link_design $design
  }
  reading spef_$tag {
    read_spef $spef
  }

  set kept {}
  set dropped 0
  foreach line [sdc_commands $sdc] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]
        || [regexp {^\s*set_max_delay\s.*-from \[get_ports \{?rst_n\}?\]} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set block_sdc $work/block_$tag.sdc
  set sink [open $block_sdc w]
  puts $sink [join $kept \n]
  close $sink
  read_sdc $block_sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_clock_uncertainty 0 [get_clocks core_clk]
  zero_port_delays

  set period [get_property [get_clocks core_clk] period]
  write_figures $work/block_$tag.txt $period
  unset_timing_derate
  write_figures $work/block_underated_$tag.txt $period
  info_line block_$tag [format "figures of %d inputs and %d outputs, period %g ps, %d SDC lines left out" \
    [llength [all_inputs]] [llength [all_outputs]] $period $dropped]

  # Port list of the netlist for the abstract and model checks.
  set sink [open $work/ports.txt w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $sink "[get_full_name $port] [get_property $port direction]"
  }
  close $sink
  finish
}

# SDC READ-BACK
# Each mode's SDC on the final netlist, as a top-level timer reads it.
if {$part eq "sdc"} {
  set mode $::env(ICU_CHECK_MODE)
  # Clock of each mode as the interface specification gives it
  lassign [dict get {func {core_clk 889} shift {shift_clk 5000}} $mode] clock_name expected
  source $::env(PROJECT_ROOT)/flow/libraries.tcl
  set netlist $views/$design.v
  set sdc $views/${design}_$mode.sdc
  foreach path [list $netlist $sdc] {
    need_file sdc_$mode $path
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
  reading sdc_$mode {
    if {[catch {read_sdc $sdc} message]} {
      fail sdc_$mode "read_sdc stopped: $message"
      finish
    }
  }
  set clocks [get_clocks -quiet *]
  if {[llength $clocks] != 1} {
    fail sdc_$mode "[llength $clocks] clocks, expected $clock_name alone"
    finish
  }
  set period [get_property $clocks period]
  set sources [lmap source [get_property $clocks sources] {get_full_name $source}]
  if {[get_full_name $clocks] ne $clock_name || $sources ne "clk" || abs($period - $expected) > 0.001} {
    fail sdc_$mode [format "clock %s on '%s', period %g ps, expected %s on clk at %g ps" \
      [get_full_name $clocks] $sources $period $clock_name $expected]
  } else {
    pass sdc_$mode [format "%s on clk, period %g ps" $clock_name $period]
  }
  finish
}

# PINS, EDGES AND LAYERS
# The abstract is read into the database as a master, as a top-level floorplan
# reads it, and both Liberty models are read by the timer.
if {$part eq "abstract"} {
  set lef $views/$design.lef
  set libraries [list $views/${design}_ss.lib $views/${design}_ff.lib]
  foreach path [concat $work/ports.txt $lef $libraries] {
    need_file abstract $path
  }
  set ports {}
  foreach line [read_lines $work/ports.txt] {
    dict set ports [lindex $line 0] [lindex $line 1]
  }

  read_lef $::env(TECH_LEF)
  reading lef {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail lef "no macro $design in $lef"
    finish
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  info_line lef [format "SIZE %.3f BY %.3f um, %d pins" [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

  # Layers and shapes of every pin, also written for the GDS check.
  set pins {}
  set sink [open $work/lef_pins.txt w]
  puts $sink [format "SIZE %.4f %.4f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $sink [format "%s %s %s %.4f %.4f %.4f %.4f" $name [$mterm getSigType] [$layer getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    dict set pins $name [list [$mterm getSigType] [string tolower [$mterm getIoType]] $boxes]
  }
  close $sink

  # Netlist ports against the abstract
  set missing {}
  set extra {}
  set wrong_direction {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $name] 1] ne $direction} {
      lappend wrong_direction "$name [lindex [dict get $pins $name] 1]"
    }
  }
  set supplies {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] in {POWER GROUND}} {
      lappend supplies $name
    } elseif {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra] || [llength $wrong_direction]} {
    fail lef_pins "[llength $missing] netlist ports not in the LEF ([lrange $missing 0 9]),\
      [llength $extra] LEF signal pins not in the netlist ([lrange $extra 0 9]),\
      [llength $wrong_direction] of another direction ([lrange $wrong_direction 0 9])"
  } else {
    pass lef_pins "[dict size $ports] netlist ports equal the LEF's signal pins, directions equal"
  }

  # Supply pins on M9
  foreach supply {VDD VSS} {
    set use [dict get {VDD POWER VSS GROUND} $supply]
    if {![dict exists $pins $supply]} {
      fail lef_supply "$supply is not a pin of the abstract"
      continue
    }
    lassign [dict get $pins $supply] type direction boxes
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {$type ne $use || $layers ne "M9"} {
      fail lef_supply "$supply is $type on layers '$layers', expected $use on M9"
    } else {
      pass lef_supply "$supply $use with [llength $boxes] shapes on M9"
    }
  }
  set other_supplies [lsearch -all -inline -not -regexp $supplies {^(VDD|VSS)$}]
  if {[llength $other_supplies]} {
    fail lef_supply "supply pins other than VDD and VSS: $other_supplies"
  }

  # Edges and layers
  # Sides are those of the interface specification's port table. Signal pins
  # must be on M1 to M7, because M8 and M9 carry power only (specification,
  # power grid). A pin must also be on a layer that runs across its edge, so
  # that a straight wire reaches it from outside.
  set tech [[ord::get_db] getTech]
  set wrong_edge {}
  set wrong_layer {}
  set wrong_direction {}
  set no_rule {}
  set counts {}
  dict for {name pin} $pins {
    lassign $pin type direction boxes
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[regexp {^force_} $name]} {
      set side west
    } elseif {[regexp {^(pos|status)_} $name]} {
      set side east
    } elseif {[regexp {^(clk|rst_n|test_mode|scan_.*)$} $name]} {
      set side south
    } else {
      lappend no_rule $name
      continue
    }
    if {![llength $boxes]} {
      lappend wrong_edge "${name} (no shape)"
      continue
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set touches [dict get [dict create west [expr {$x1 == 0}] east [expr {$x2 == $width}] \
        south [expr {$y1 == 0}] north [expr {$y2 == $height}]] $side]
      if {!$touches} {
        set at [format "%.3f,%.3f" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        lappend wrong_edge "${name} ($layer at $at, not on the $side edge)"
      }
      if {![regexp {^M[1-7]$} $layer]} {
        lappend wrong_layer "${name} ($layer)"
      }
      set across [dict get {west HORIZONTAL east HORIZONTAL south VERTICAL} $side]
      if {[[$tech findLayer $layer] getDirection] ne $across} {
        lappend wrong_direction "${name} ($layer on the $side edge)"
      }
      dict incr counts "$side $layer"
    }
  }
  set summary [join [lmap {key count} $counts {format "%s %s %d" {*}$key $count}] ", "]
  if {[llength $no_rule]} {
    fail lef_edges "[llength $no_rule] pins in no port group: [lrange $no_rule 0 9]"
  }
  if {[llength $wrong_edge]} {
    fail lef_edges "[llength $wrong_edge] pin shapes off their edge: [lrange $wrong_edge 0 9]"
  } else {
    pass lef_edges "every signal pin on its edge ($summary)"
  }
  if {[llength $wrong_layer]} {
    fail lef_layers "[llength $wrong_layer] signal pin shapes above M7: [lrange $wrong_layer 0 9]"
  } else {
    pass lef_layers "every signal pin on M1 to M7"
  }
  if {[llength $wrong_direction]} {
    fail lef_access "[llength $wrong_direction] pin shapes on a layer along their edge: [lrange $wrong_direction 0 9]"
  } else {
    pass lef_access "west and east pins on horizontal layers, south pins on vertical layers"
  }

  # Liberty pins
  foreach library $libraries {
    set tag [file rootname [file tail $library]]
    reading $tag {
      set status [catch {read_liberty $library} message]
    }
    if {$status} {
      fail liberty_pins "$tag: read_liberty stopped: $message"
      continue
    }
    set cell [get_lib_cells -quiet $tag/$design]
    if {[llength $cell] != 1} {
      fail liberty_pins "$tag has no cell $design"
      continue
    }
    set library_pins {}
    foreach lib_pin [get_lib_pins -quiet $tag/$design/*] {
      set name [get_property $lib_pin name]
      if {![$lib_pin is_bus]} {
        dict set library_pins $name [get_property $lib_pin direction]
      }
    }
    set missing {}
    set wrong_direction {}
    dict for {name direction} $ports {
      if {![dict exists $library_pins $name]} {
        lappend missing $name
      } elseif {[dict get $library_pins $name] ne $direction} {
        lappend wrong_direction "$name [dict get $library_pins $name]"
      }
    }
    set extra {}
    foreach name [dict keys $library_pins] {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    set unexpected [lsearch -all -inline -not -regexp $extra {^(VDD|VSS)$}]
    if {[llength $missing] || [llength $wrong_direction] || [llength $unexpected]} {
      fail liberty_pins "$tag: [llength $missing] netlist ports missing ([lrange $missing 0 9]),\
        [llength $wrong_direction] of another direction ([lrange $wrong_direction 0 9]),\
        [llength $unexpected] pins not in the netlist ([lrange $unexpected 0 9])"
    } else {
      pass liberty_pins "$tag: all [dict size $ports] netlist ports, directions equal"
    }
    foreach name $extra {
      if {$name in {VDD VSS}} {
        info_line liberty_pins "$tag: $name is a signal pin of direction [dict get $library_pins $name], not a pg_pin"
      }
    }
    info_line liberty_area [format "%s: cell area %.1f um2, abstract footprint %.1f um2" $tag \
      [get_property $cell area] [expr {double($width) * $height / $dbu / $dbu}]]
  }
  finish
}

# MODEL TIMING
# A top that holds one instance of the model, read as a top-level timer reads
# it: abstract LEF and the corner's Liberty, the block's clock and output
# loads, no derates (the model carries them) and the same zero port delays and
# uncertainty as the block part.
if {$part eq "model"} {
  set tag [corner_tag]
  set library $views/${design}_$tag.lib
  foreach path [list $work/ports.txt $work/block_$tag.txt $work/block_underated_$tag.txt $library $views/$design.lef $views/${design}_func.sdc] {
    need_file model_$tag $path
  }

  set buses {}
  foreach line [read_lines $work/ports.txt] {
    lassign $line name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top $work/model_top_$tag.v
  set sink [open $top w]
  puts $sink "module model_top ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $sink "  [dict get $directions $base] $range$base;"
  }
  puts $sink "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $sink "endmodule"
  close $sink

  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  if {[catch {read_liberty $library} message]} {
    fail model_$tag "read_liberty stopped: $message"
    finish
  }
  reading model_top_$tag {
    read_verilog $top
    link_design model_top
  }

  # The block's own clock and loads, and nothing else of its SDC.
  set applied 0
  foreach line [sdc_commands $views/${design}_func.sdc] {
    if {[regexp {^\s*(create_clock|set_load)\s} $line]} {
      eval $line
      incr applied
    }
  }
  set_propagated_clock [all_clocks]
  zero_port_delays
  set period [get_property [get_clocks core_clk] period]
  write_figures $work/model_$tag.txt $period
  info_line model_$tag [format "top timed with %d lines of the functional SDC, period %g ps" $applied $period]

  set figures [compare_figures $work/model_$tag.txt $work/block_$tag.txt]
  foreach figure {setup hold late early} {
    lassign [dict get $figures $figure] count largest largest_at misses
    set label [dict get {setup "input setup" hold "input hold" late "output late" early "output early"} $figure]
    set text [format "%s: %d arcs, largest difference %.2f ps (%s)" $label $count $largest $largest_at]
    if {[llength $misses]} {
      fail model_$tag "$text, [llength $misses] off by more than $tolerance ps or on one side only:\
        [join [lrange $misses 0 5] {; }]"
    } elseif {$count == 0} {
      fail model_$tag "$label: no arc compared"
    } else {
      pass model_$tag "$text, tolerance $tolerance ps"
    }
  }
  if {[llength [dict get $figures untimed]]} {
    info_line model_$tag "untimed in block and model: [dict get $figures untimed]"
  }

  # Against the block without derates, which tells a lost derate apart
  # from other differences. Not a pass criterion.
  set figures [compare_figures $work/model_$tag.txt $work/block_underated_$tag.txt]
  foreach figure {setup hold late early} {
    lassign [dict get $figures $figure] count largest largest_at misses
    info_line model_$tag [format "%s against the underated block: largest difference %.2f ps (%s), %d over %s ps" \
      $figure $largest $largest_at [llength $misses] $tolerance]
  }
  finish
}

fail part "unknown part '$part'"
finish
