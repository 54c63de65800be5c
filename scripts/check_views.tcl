set part $::env(ICU_CHECK_PART)
set views $::env(ICU_CHECK_VIEWS)
set work $::env(ICU_CHECK_WORK)
set modes [split $::env(ICU_CHECK_MODES) ,]
set reset_bound_expected $::env(ICU_CHECK_RST_BOUND)
set design pilaster_icu

# Clock and period of each mode as the interface specification gives them
set mode_clocks {func {core_clk 889} shift {shift_clk 5000}}

# Model arcs may differ from the block by at most this many ps. It is kept
# under the hold uncertainty (8 ps), because an arc that is off by more can
# hide a hold miss at the top.
set tolerance 5.0
set capacitance_tolerance 0.05  ;# fF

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

# Timing model of a mode, corner and side. The released views name the
# functional libraries without the mode (pilaster_icu_ss_max.lib), and that
# name is taken for func when the file with the mode in its name is absent.
proc library_file {mode tag side} {
  set named $::views/${::design}_${mode}_${tag}_$side.lib
  set released $::views/${::design}_${tag}_$side.lib
  if {$mode eq "func" && ![file exists $named] && [file exists $released]} {
    return $released
  }
  return $named
}

# The maximum-delay bound on rst_n in a hand-off SDC and its value in ps, or
# an empty list.
proc reset_bound_line {path} {
  foreach line [sdc_commands $path] {
    if {[regexp {^\s*set_max_delay\s.*-from \[get_ports \{?rst_n\}?\]} $line]} {
      if {[regexp {\s-ignore_clock_latency\s} $line] && [regexp {\s([0-9.]+)\s*$} $line -> value]} {
        return [list $line $value]
      }
      return [list $line ""]
    }
  }
  return {}
}

# Figures of each port from the clk port's edge at 0 ps: input setup and hold,
# output clock-to-output late and early and the output transition late and
# early, by the data edge at the port. Both sides are measured with zero port
# delays and no uncertainty, so a figure is the period less the worst slack
# (setup, late output), the negated slack (hold) or the slack itself (early
# output). A port without a constrained path gets none.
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
      set slews {}
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_to $port -path_delay $delay]
        if {$slack eq ""} {
          lappend values none
          lappend slews none
        } else {
          if {$figure eq "late"} {
            lappend values [format %.3f [expr {$period - $slack}]]
          } else {
            lappend values [format %.3f $slack]
          }
          lappend slews [format %.3f [get_property $port slew_${delay}_$edge]]
        }
      }
      puts $sink "[get_full_name $port] $figure $values"
      puts $sink "[get_full_name $port] ${figure}_slew $slews"
    }
  }
  close $sink
}

# Model figures against block figures, by figure: arcs compared, largest
# difference and where, and the misses. A figure on one side only is a miss.
# Ports untimed on both sides are listed apart.
set figure_names {setup hold late early late_slew early_slew}
proc compare_figures {model_path block_path} {
  set block {}
  foreach line [read_lines $block_path] {
    dict set block [lrange $line 0 1] [lrange $line 2 3]
  }
  set result [dict create untimed {}]
  foreach figure [concat $::figure_names insertion_min insertion_max capacitance bound] {
    dict set result $figure [list 0 0.0 "" {}]
  }
  set seen {}
  foreach line [read_lines $model_path] {
    set key [lrange $line 0 1]
    set figure [lindex $line 1]
    dict set seen $key 1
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
        if {$figure eq "capacitance" && $difference > $::capacitance_tolerance} {
          lappend misses [format "%s: model %.3f, block %.3f fF" [join $key] $model $reference]
        } elseif {$figure ne "capacitance" && $difference > $::tolerance} {
          lappend misses [format "%s %s: model %.1f, block %.1f ps" [join $key] $edge $model $reference]
        }
      }
    }
    dict set result $figure [list $count $largest $largest_at $misses]
  }
  dict for {key values} $block {
    if {![dict exists $seen $key]} {
      set figure [lindex $key 1]
      lassign [dict get $result $figure] count largest largest_at misses
      lappend misses "[join $key] (no model figure)"
      dict set result $figure [list $count $largest $largest_at $misses]
    }
  }
  return $result
}

# OPERATING POINTS
# Transition at the clk pin and at every data input (ps), load on every output
# (fF). The first is the interface specification's load with ideal edges, the
# second lies between the model's grid points, so that its tables are read
# between their entries.
set operating_points {nominal {0 10} loaded {30 30}}

proc zero_port_delays {clock} {
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]
}

# Earliest and latest clock arrival at the registers and SRAMs, for the
# model's clock tree path arcs. The fall edge of the clock is at half the period.
proc write_insertion {path period} {
  set sink [open $path a]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach {figure side pick} {insertion_min min min insertion_max max max} {
    set values {}
    foreach edge {rise fall} {
      set arrivals [lmap pin $pins {get_property $pin arrival_${side}_$edge}]
      set edge_time [dict get [list rise 0 fall [expr {$period / 2.0}]] $edge]
      lappend values [format %.3f [expr {[tcl::mathfunc::$pick {*}$arrivals] - $edge_time}]]
    }
    puts $sink "clk $figure $values"
  }
  close $sink
}

# Capacitance of each input's net, pins and wire, in fF. The timer returns
# farads.
proc write_capacitance {path} {
  set sink [open $path a]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set farads [[get_nets $name] capacitance [sta::cmd_scene] max]
    set value [format %.4f [expr {$farads * 1e15}]]
    puts $sink "$name capacitance $value $value"
  }
  close $sink
}

proc apply_point {point} {
  lassign [dict get $::operating_points $point] transition load
  set_input_transition $transition [all_inputs]
  set_load $load [all_outputs]
}

# rst_n's figure under its bound at each operating point: the bound less the
# slack of the maximum-delay check, appended to the point's figures.
proc write_reset_bound {session reset_value} {
  foreach point [dict keys $::operating_points] {
    apply_point $point
    set values {}
    foreach edge {rise fall} {
      set slack [worst_slack -${edge}_from [get_ports rst_n] -path_delay max]
      lappend values [expr {$slack eq "" ? "none" : [format %.3f [expr {$reset_value - $slack}]]}]
    }
    set sink [open $::work/${session}_$point.txt a]
    puts $sink "rst_n bound $values"
    close $sink
  }
}

# BLOCK TIMING
# The final netlist and the corner's SPEF with the mode's hand-off SDC,
# changed as the model was made: no driving cells (the model's arcs start at
# the clk pin), zero port delays and no uncertainty. In func the scan pins are
# freed as in the model, and in shift the SDC's own case analysis stays. The
# figures are first taken without the rst_n bound, so that rst_n's setup is
# the synchronizer's clocked setup. The bound is then applied as the SDC
# gives it and rst_n's path delay figure is taken on its own. Its hold stays
# a false path.
if {$part eq "block"} {
  set tag [corner_tag]
  set mode $::env(ICU_CHECK_MODE)
  set session block_${mode}_$tag
  lassign [dict get $mode_clocks $mode] clock_name
  source $::env(PROJECT_ROOT)/flow/libraries.tcl
  set netlist $views/$design.v
  set spef $views/${design}_$tag.spef
  set sdc $views/${design}_$mode.sdc
  foreach path [list $netlist $spef $sdc] {
    need_file $session $path
  }

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  reading netlist_${mode}_$tag {
    read_verilog $netlist
    link_design $design
  }

  set bound [reset_bound_line $sdc]
  if {![llength $bound] || [lindex $bound 1] eq ""} {
    fail $session "no set_max_delay -ignore_clock_latency from rst_n in $sdc"
    finish
  }
  set kept {}
  set dropped 0
  foreach line [sdc_commands $sdc] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line] || $line eq [lindex $bound 0]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set block_sdc $work/${session}.sdc
  set sink [open $block_sdc w]
  puts $sink [join $kept \n]
  close $sink
  read_sdc $block_sdc
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  set clocks [get_clocks -quiet *]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock_name} {
    fail $session "clocks '[lmap clock $clocks {get_full_name $clock}]' in $sdc, expected $clock_name alone"
    finish
  }
  set_clock_uncertainty 0 $clocks
  zero_port_delays $clock_name
  set period [get_property $clocks period]

  # This OpenSTA loses a port net's extracted parasitics when set_load changes
  # after read_spef, so the SPEF is read after the loads of each point are set.
  foreach point [dict keys $operating_points] {
    apply_point $point
    reading spef_${mode}_${tag}_$point {
      read_spef $spef
    }
    set figures $work/${session}_$point.txt
    write_figures $figures $period
    write_insertion $figures $period
    if {$point eq "nominal"} {
      write_capacitance $figures
    }
  }

  # rst_n under its bound, at each point's input transitions. The path ends
  # inside the block, so the output loads and their parasitics do not enter.
  eval [lindex $bound 0]
  set reset_value [lindex $bound 1]
  write_reset_bound $session $reset_value
  info_line $session [format "figures of %d inputs and %d outputs at %d operating points, %s at %g ps, %d SDC lines left out, rst_n bound %g ps" \
    [llength [all_inputs]] [llength [all_outputs]] [dict size $operating_points] $clock_name $period $dropped $reset_value]

  # Port list of the netlist for the abstract and model checks. Every block
  # session writes the same list, so it is renamed into place.
  set sink [open $work/ports_$session.txt w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $sink "[get_full_name $port] [get_property $port direction]"
  }
  close $sink
  file rename -force $work/ports_$session.txt $work/ports.txt
  finish
}

# SDC READ-BACK
# Each mode's SDC on the final netlist, as a top-level timer reads it.
if {$part eq "sdc"} {
  set mode $::env(ICU_CHECK_MODE)
  lassign [dict get $mode_clocks $mode] clock_name expected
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

# PINS, EDGES, LAYERS AND OBSTRUCTIONS
# The abstract is read into the database as a master, as a top-level floorplan
# reads it, and every Liberty model is read by the timer.
if {$part eq "abstract"} {
  set lef $views/$design.lef
  foreach path [list $work/ports.txt $lef] {
    need_file abstract $path
  }

  # Libraries of every listed mode, and none of another mode
  # libraries: path -> expected library name
  set libraries {}
  foreach mode $modes {
    set found 0
    foreach tag {ss ff} {
      foreach side {max min} {
        set library [library_file $mode $tag $side]
        if {![file readable $library]} {
          fail liberty_files "mode $mode: cannot read $library"
          continue
        }
        dict set libraries $library ${design}_${mode}_${tag}_$side
        incr found
      }
    }
    if {$found == 4} {
      pass liberty_files "mode $mode: late and early library at SS and FF\
        ([join [lmap path [lrange [dict keys $libraries] end-3 end] {file tail $path}] {, }])"
    }
  }
  set other_modes {}
  foreach path [glob -nocomplain -directory $views ${design}_*_{ss,ff}_{max,min}.lib] {
    if {[regexp "^${design}_(\\w+)_(ss|ff)_(max|min)\\.lib\$" [file tail $path] -> mode] && $mode ni $modes} {
      lappend other_modes [file tail $path]
    }
  }
  if {[llength $other_modes]} {
    fail liberty_files "libraries of a mode that is not listed ($modes): [lsort $other_modes]"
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

  # Obstructions
  # Every metal layer must be blocked over the whole die, so that no chip
  # wire is routed inside the block's outline.
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set covered [$layer getName] full
    } elseif {![dict exists $covered [$layer getName]]} {
      dict set covered [$layer getName] [format "to %.3f,%.3f" \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $covered $layer]} {
      lappend open_layers "$layer (none)"
    } elseif {[dict get $covered $layer] ne "full"} {
      lappend open_layers "$layer ([dict get $covered $layer])"
    }
  }
  if {[llength $open_layers]} {
    fail lef_obstructions "[llength $open_layers] metal layers without an obstruction over the whole die\
      [format "(0 0 %.3f %.3f)" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]: $open_layers"
  } else {
    pass lef_obstructions [format "M1 to M9 obstructed over the whole die (0 0 %.3f %.3f)" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  }

  # Liberty pins, supplies, names and area
  # The library name gives the mode, the corner and the side, as the flow
  # writes it (pilaster_icu_func_ss_max).
  dict for {library expected} $libraries {
    set file_tag [file rootname [file tail $library]]
    reading $file_tag {
      set status [catch {read_liberty $library} message]
    }
    if {$status} {
      fail liberty_pins "$file_tag: read_liberty stopped: $message"
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library_name]} {
      fail liberty_name "$file_tag: no library group in $library"
      continue
    }
    if {$library_name ne $expected} {
      fail liberty_name "$file_tag is library $library_name, expected $expected (mode, corner and side)"
    } else {
      pass liberty_name "$file_tag is library $expected"
    }
    set cell [get_lib_cells -quiet $library_name/$design]
    if {[llength $cell] != 1} {
      fail liberty_pins "$file_tag: library $library_name has no cell $design"
      continue
    }
    set library_pins {}
    foreach lib_pin [get_lib_pins -quiet $library_name/$design/*] {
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
    if {[llength $missing] || [llength $wrong_direction] || [llength $extra]} {
      fail liberty_pins "$file_tag: [llength $missing] netlist ports missing ([lrange $missing 0 9]),\
        [llength $wrong_direction] of another direction ([lrange $wrong_direction 0 9]),\
        [llength $extra] signal pins not in the netlist ([lrange $extra 0 9])"
    } else {
      pass liberty_pins "$file_tag: all [dict size $ports] netlist ports, directions equal, no other signal pin"
    }

    # The timer keeps pg_pin groups out of its pin list, so they are read from
    # the text.
    set supplies {}
    foreach {whole name type} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?pg_type\s*:\s*(\w+)\s*;} $text] {
      lappend supplies "$name $type"
    }
    if {[lsort $supplies] ne {{VDD primary_power} {VSS primary_ground}}} {
      fail liberty_supply "$file_tag: pg_pins '$supplies', expected VDD primary_power and VSS primary_ground"
    } else {
      pass liberty_supply "$file_tag: VDD and VSS are pg_pins"
    }

    set footprint [expr {double($width) * $height / $dbu / $dbu}]
    set area [get_property $cell area]
    if {abs($area - $footprint) > 0.01} {
      fail liberty_area [format "%s: cell area %.2f um2, abstract footprint %.2f um2" $file_tag $area $footprint]
    } else {
      pass liberty_area [format "%s: cell area %.2f um2 equals the abstract footprint" $file_tag $area]
    }
  }
  finish
}

# Clock tree path arcs of the clk pin, read from the Liberty text because the
# timer gives no access to them, at one clk transition. A table is read
# linearly between its entries and extended linearly beyond them, and a
# scalar is taken as it is.
proc library_insertion {path bound transition} {
  set channel [open $path]
  set whole [read $channel]
  close $channel
  set pattern "timing_type\\s*:\\s*${bound}_clock_tree_path\\s*;"
  if {![regexp -indices $pattern $whole found]} {
    return ""
  }
  set text [string range $whole [lindex $found 1] end]
  if {[regexp -indices {timing\s*\(\s*\)|pin\s*\(} $text next]} {
    set text [string range $text 0 [lindex $next 0]]
  }
  set values {}
  foreach edge {rise fall} {
    set pattern cell_$edge
    append pattern {\s*\((\w+)\)\s*\x7b([^\x7d]*)\x7d}
    if {![regexp $pattern $text -> template group]
        || ![regexp {values\s*\(\s*"([^"]*)"\s*\)} $group -> table]} {
      return ""
    }
    set table [split [string map {" " ""} $table] ,]
    if {[llength $table] == 1} {
      lappend values [format %.3f [lindex $table 0]]
      continue
    }
    set pattern {lu_table_template\s*\(}
    append pattern $template {\)\s*\x7b[^\x7d]*index_1\s*\(\s*"([^"]*)"}
    if {![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $group -> index]
        && ![regexp $pattern $whole -> index]} {
      return ""
    }
    set index [split [string map {" " ""} $index] ,]
    if {[llength $table] != [llength $index]} {
      return ""
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $transition > [lindex $index [expr {$segment + 1}]]} {
      incr segment
    }
    lassign [lrange $index $segment $segment+1] x0 x1
    lassign [lrange $table $segment $segment+1] y0 y1
    lappend values [format %.3f [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]]
  }
  return $values
}

# MODEL TIMING
# A top that holds one instance of the model, read as a top-level timer reads
# it: the abstract LEF (in OpenROAD), the corner's late library of the mode
# with -max and its early library with -min, the mode's clock, no derates (the
# model carries them) and the same operating points, zero port delays and
# uncertainty as the block part. The part also runs in the plain OpenSTA
# binary.
# The timer takes setup and late delays from the -max library and hold and
# early delays from the -min one. With ICU_CHECK_VARIANT=swapped the two are
# read the other way round, and the late and early figures of the top are
# compared with the block's early and late ones, so that every arc of both
# files is compared once.
if {$part eq "model"} {
  set tag [corner_tag]
  set mode $::env(ICU_CHECK_MODE)
  lassign [dict get $mode_clocks $mode] clock_name
  set swapped [expr {$::env(ICU_CHECK_VARIANT) eq "swapped"}]
  set session [expr {[namespace exists ::ord] ? "model_${mode}_$tag" : "sta_model_${mode}_$tag"}]
  set late_library [library_file $mode $tag max]
  set early_library [library_file $mode $tag min]
  if {$swapped} {
    append session _swapped
    lassign [list $early_library $late_library] late_library early_library
  }
  set block_figures [lmap point [dict keys $operating_points] {format %s/block_%s_%s_%s.txt $work $mode $tag $point}]
  foreach path [concat $work/ports.txt $block_figures $late_library $early_library $views/$design.lef \
    $views/${design}_$mode.sdc] {
    need_file $session $path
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
  set top $work/${session}_top.v
  set sink [open $top w]
  puts $sink "module model_top ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $sink "  [dict get $directions $base] $range$base;"
  }
  puts $sink "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $sink "endmodule"
  close $sink

  if {[namespace exists ::ord]} {
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
  }
  reading libraries_$session {
    set status [catch {
      read_liberty -max $late_library
      read_liberty -min $early_library
    } message]
  }
  if {$status} {
    fail $session "read_liberty stopped: $message"
    finish
  }
  reading top_$session {
    read_verilog $top
    link_design model_top
  }

  # The mode's own clock and nothing else of its SDC
  set applied 0
  foreach line [sdc_commands $views/${design}_$mode.sdc] {
    if {[regexp {^\s*create_clock\s} $line]} {
      eval $line
      incr applied
    }
  }
  set clocks [get_clocks -quiet *]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock_name} {
    fail $session "clocks '[lmap clock $clocks {get_full_name $clock}]' from the $mode SDC, expected $clock_name alone"
    finish
  }
  set_propagated_clock [all_clocks]
  zero_port_delays $clock_name
  set period [get_property $clocks period]
  set bound [reset_bound_line $views/${design}_$mode.sdc]
  if {![llength $bound] || [lindex $bound 1] eq ""} {
    fail $session "no set_max_delay -ignore_clock_latency from rst_n in the $mode SDC"
    finish
  }
  set reset_value [lindex $bound 1]
  info_line $session [format "top timed with %d line of the %s SDC, %s at %g ps, rst_n bound %g ps" \
    $applied $mode $clock_name $period $reset_value]

  # FIGURES OF THE TOP
  foreach point [dict keys $operating_points] {
    lassign [dict get $operating_points $point] transition load
    apply_point $point
    set figures $work/${session}_$point.txt
    write_figures $figures $period
    if {$swapped} {
      set lines [read_lines $figures]
      set sink [open $figures w]
      foreach line $lines {
        set figure [lindex $line 1]
        set figure [string map {late early early late} $figure]
        puts $sink [join [lreplace $line 1 1 $figure]]
      }
      close $sink
    }
    set sink [open $figures a]
    foreach {side library} [list min $early_library max $late_library] {
      set values [library_insertion $library $side $transition]
      if {$values eq ""} {
        fail $session "no ${side}_clock_tree_path arc of clk could be read from $library"
        set values {none none}
      }
      puts $sink "clk insertion_$side $values"
    }
    close $sink
    if {$point eq "nominal"} {
      write_capacitance $figures
    }
  }

  # The rst_n bound as a chip applies it: a maximum delay without clock
  # latency from the pin, whose check at the model's pin takes the setup arc,
  # and no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_value
  set_false_path -hold -from [get_ports rst_n]
  write_reset_bound $session $reset_value

  # COMPARISON
  set labels {
    setup "input setup" hold "input hold" late "output late" early "output early"
    late_slew "output transition late" early_slew "output transition early"
    insertion_min "clock insertion early" insertion_max "clock insertion late"
    capacitance "input capacitance" bound "rst_n bound"
  }
  # Untimed on both sides only where the SDC leaves no check
  set untimed_allowed {{test_mode *} {rst_n hold *}}
  set scan_ports [lsearch -all -inline -regexp [lmap line [read_lines $work/ports.txt] {lindex $line 0}] {^scan_}]
  foreach point [dict keys $operating_points] {
    lassign [dict get $operating_points $point] transition load
    set where [format "%s (%g ps, %g fF)" $point $transition $load]
    set model_lines [read_lines $work/${session}_$point.txt]
    set block_lines [read_lines $work/block_${mode}_${tag}_$point.txt]
    set model_reset [lsearch -inline -index 0 -all $model_lines rst_n]
    set block_reset [lsearch -inline -index 0 -all $block_lines rst_n]
    set model_clocked [lrange [lsearch -inline -index 1 $model_reset setup] 2 3]
    set block_clocked [lrange [lsearch -inline -index 1 $block_reset setup] 2 3]
    set model_bound [lrange [lsearch -inline -index 1 $model_reset bound] 2 3]
    set block_bound [lrange [lsearch -inline -index 1 $block_reset bound] 2 3]

    # Expected rst_n setup: the bound's figure in views that carry it, the
    # synchronizer's clocked setup in the released views. Each file pair is
    # compared without the other figure.
    if {$reset_bound_expected} {
      set drop {{rst_n setup}}
    } else {
      set drop {{rst_n bound}}
    }
    foreach {side lines} [list model $model_lines block $block_lines] {
      set sink [open $work/${session}_${point}_$side.txt w]
      foreach line $lines {
        if {[lrange $line 0 1] ni $drop} {
          puts $sink $line
        }
      }
      close $sink
    }
    set names [concat $figure_names insertion_min insertion_max]
    if {$point eq "nominal"} {
      lappend names capacitance
    }
    if {$reset_bound_expected} {
      lappend names bound
    }
    set compared [compare_figures $work/${session}_${point}_model.txt $work/${session}_${point}_block.txt]
    foreach figure $names {
      set unit [expr {$figure eq "capacitance" ? "fF" : "ps"}]
      set limit [expr {$figure eq "capacitance" ? $capacitance_tolerance : $tolerance}]
      lassign [dict get $compared $figure] count largest largest_at misses
      set counted [expr {$figure eq "capacitance" ? "[expr {$count / 2}] pins" : "$count arcs"}]
      set text [format "%s, %s: %s, largest difference %.2f %s (%s)" \
        [dict get $labels $figure] $where $counted $largest $unit $largest_at]
      if {[llength $misses]} {
        fail $session "$text, [llength $misses] off by more than $limit $unit or on one side only:\
          [join [lrange $misses 0 5] {; }]"
      } elseif {$count == 0} {
        fail $session "[dict get $labels $figure], $where: no arc compared"
      } else {
        pass $session "$text, tolerance $limit $unit"
      }
    }

    # Arcs that neither side has
    set allowed {}
    set missing {}
    foreach arc [dict get $compared untimed] {
      set known 0
      foreach pattern $untimed_allowed {
        if {[string match $pattern $arc]} {
          set known 1
        }
      }
      if {$known} {
        lappend allowed $arc
      } else {
        lappend missing $arc
      }
    }
    if {[llength $missing]} {
      fail $session "$where: [llength $missing] arcs untimed in block and model: [lrange $missing 0 9]"
    }
    if {[llength $allowed]} {
      info_line $session "$point: untimed in block and model, as the SDC leaves them: $allowed"
    }

    # Scan arcs: setup and hold at scan_in and scan_en, late and early
    # clock-to-output at scan_out, on both sides
    set expected 0
    set absent {}
    foreach line $model_lines {
      lassign $line name figure rise fall
      if {$name ni $scan_ports || $figure ni {setup hold late early}} {
        continue
      }
      set reference [lrange [lsearch -inline -exact -index 0 -all $block_lines $name] 0 end]
      set reference [lrange [lsearch -inline -index 1 $reference $figure] 2 3]
      foreach edge {rise fall} model_value [list $rise $fall] block_value $reference {
        incr expected
        if {$model_value eq "none" || $block_value in {none ""}} {
          lappend absent "$name $figure $edge"
        }
      }
    }
    set wanted [expr {[llength $scan_ports] * 2 * 2}]
    if {$expected != $wanted || [llength $absent]} {
      fail $session "scan arcs, $where: [expr {$expected - [llength $absent]}] of $wanted present in model and block,\
        missing: [lrange $absent 0 9]"
    } else {
      pass $session "scan arcs, $where: all $wanted setup, hold and clock-to-output arcs of the [llength $scan_ports] scan pins present in model and block"
    }

    # A top that times rst_n as a clocked input must not be optimistic. In the
    # released views the arc is the clocked setup itself, and a top that
    # applies the bound would read it short by the clock insertion.
    if {[llength $model_clocked] != 2 || [llength $block_clocked] != 2 || "none" in [concat $model_clocked $block_clocked]} {
      fail $session "rst_n clocked, $where: no setup figure (model '$model_clocked', block '$block_clocked')"
    } elseif {$reset_bound_expected} {
      set short {}
      set margins {}
      foreach edge {rise fall} model_value $model_clocked block_value $block_clocked {
        lappend margins [format %.1f [expr {$model_value - $block_value}]]
        if {$model_value < $block_value - 0.001} {
          lappend short [format "%s: model %.1f, block %.1f ps" $edge $model_value $block_value]
        }
      }
      if {[llength $short]} {
        fail $session "rst_n clocked, $where: the bound's arc times rst_n as a clocked input below the block's clocked setup: $short"
      } else {
        pass $session "rst_n clocked, $where: as a clocked input the bound's arc is pessimistic by [join $margins { and }] ps (rise, fall)"
      }
    } else {
      set shortfall [lmap block_value $block_bound model_value $model_bound {
        expr {$block_value eq "none" || $model_value eq "none" ? "none" : [format %.1f [expr {$block_value - $model_value}]]}
      }]
      info_line $session "rst_n under its bound, $where: model $model_bound, block $block_bound ps (rise, fall),\
        so a top that applies the bound to these views reads rst_n short by $shortfall ps"
    }
  }
  finish
}

fail part "unknown part '$part'"
finish
