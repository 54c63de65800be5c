# GRID
# Transitions at the clk pin and at the data inputs, and loads on the outputs.
# The loads are those that write_timing_model used, around the 10 fF of the
# interface specification.
set transitions {5 20 50 100}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Kit Liberty conditions of each corner. views.tcl sources this file and sets
# tag, mode, reset_bound, views and design.
set conditions [dict get {ss {0.63 100} ff {0.77 0}} $tag]

# MEASURING CONDITIONS
# Every arc counts from the clk pin at 0 ps, so port delays are zero and the
# uncertainty is left to the top.
set clock [all_clocks]
if {[llength $clock] != 1} {
  error "the $mode SDC has [llength $clock] clocks, expected one on clk"
}
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# A port slack beyond this is no constrained path.
set unconstrained 1e20

proc port_slack {port side edge} {
  set slack [get_property $port slack_${side}_$edge]
  if {$slack eq "" || abs($slack) > $::unconstrained} {
    return ""
  }
  return $slack
}

# INPUTS
# figures: {port figure edge} -> values of a table, first axis outermost
set figures {}
foreach clock_transition $transitions {
  set_input_transition $clock_transition [get_ports clk]
  foreach data_transition $transitions {
    set_input_transition $data_transition $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [port_slack $port max $edge]
        set hold [port_slack $port min $edge]
        # The rst_n check is its maximum delay, which ignores clock latency.
        # Its setup figure is taken against that bound, so it is the delay to
        # the synchronizer plus the flop's setup with no insertion taken off.
        # A top that times rst_n as a clocked input reads it pessimistic by
        # the insertion.
        set limit [expr {$name eq "rst_n" ? $reset_bound : $period}]
        dict lappend figures [list $name setup $edge] [expr {$setup eq "" ? "" : $limit - $setup}]
        dict lappend figures [list $name hold $edge] [expr {$hold eq "" ? "" : -$hold}]
      }
    }
  }
}
set_input_transition 0 $inputs

# OUTPUTS
# This OpenSTA drops the extracted parasitics of a port net, or keeps the old
# load, when set_load changes after read_spef, and its write_spef -nets
# crashes. So the output nets' parasitics are copied from the corner's SPEF,
# with its whole name map, and read again after each new load.
proc write_net_spef {source target names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set input [open $source]
  set output [open $target w]
  set header 1
  set copying 0
  while {[gets $input line] >= 0} {
    if {$header && ![string match {\*D_NET *} $line]} {
      if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $wanted $name]} {
        dict set wanted $id 1
      }
      puts $output $line
      continue
    }
    set header 0
    if {[string match {\*D_NET *} $line]} {
      set copying [dict exists $wanted [lindex $line 1]]
    }
    if {$copying} {
      puts $output $line
    }
  }
  close $input
  close $output
}

set output_nets {}
foreach port $outputs {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  lappend output_nets [[$bterm getNet] getName]
}
set port_spef $views/output_nets_${mode}_$tag.spef
write_net_spef $views/${design}_$tag.spef $port_spef $output_nets
set measured {}
foreach load $loads {
  set_load $load $outputs
  read_spef $port_spef
  foreach clock_transition $transitions {
    set_input_transition $clock_transition [get_ports clk]
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [port_slack $port max $edge]
        set early [port_slack $port min $edge]
        dict set measured [list $name late $edge $clock_transition $load] \
          [expr {$late eq "" ? "" : $period - $late}]
        dict set measured [list $name early $edge $clock_transition $load] $early
        dict set measured [list $name late_slew $edge $clock_transition $load] \
          [get_property $port slew_max_$edge]
        dict set measured [list $name early_slew $edge $clock_transition $load] \
          [get_property $port slew_min_$edge]
      }
    }
  }
}
file delete $port_spef
foreach port $outputs {
  set name [get_full_name $port]
  foreach figure {late early late_slew early_slew} {
    foreach edge {rise fall} {
      foreach clock_transition $transitions {
        foreach load $loads {
          dict lappend figures [list $name $figure $edge] \
            [dict get $measured [list $name $figure $edge $clock_transition $load]]
        }
      }
    }
  }
}

# CLOCK INSERTION
# Earliest and latest arrival at the registers and SRAMs. The fall edge of
# the clock is at half the period.
set register_clocks [all_registers -edge_triggered -clock_pins]
foreach clock_transition $transitions {
  set_input_transition $clock_transition [get_ports clk]
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin $register_clocks {
      lappend early [get_property $pin arrival_min_$edge]
      lappend late [get_property $pin arrival_max_$edge]
    }
    set edge_time [dict get [list rise 0 fall [expr {$period / 2.0}]] $edge]
    dict lappend figures [list clk insertion_min $edge] [expr {[tcl::mathfunc::min {*}$early] - $edge_time}]
    dict lappend figures [list clk insertion_max $edge] [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
  }
}
set_input_transition 0 [get_ports clk]

# Pin capacitance of each input, pins and wire of its net at this corner. The
# timer returns farads.
set capacitance {}
foreach port [concat [get_ports clk] $inputs] {
  set name [get_full_name $port]
  set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  dict set capacitance $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# LIBERTY
proc values_text {values} {
  return [join [lmap value $values {format %.3f $value}] ", "]
}

# Rows of a table over two axes, the first axis outermost.
proc table_rows {values columns} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows "\"[values_text [lrange $values $start [expr {$start + $columns - 1}]]]\""
  }
  return [join $rows ", \\\n            "]
}

proc has_values {values} {
  return [expr {[lsearch -exact $values ""] < 0}]
}

proc pin_text {name direction side} {
  global figures capacitance transitions loads
  set text "      pin (\"$name\") {\n        direction : $direction;\n"
  append text "        related_power_pin : VDD;\n        related_ground_pin : VSS;\n"
  if {$direction eq "input"} {
    append text [format "        capacitance : %.4f;\n" [dict get $capacitance $name]]
    foreach {figure type} {setup setup_rising hold hold_rising} {
      set groups ""
      foreach edge {rise fall} {
        set values [dict get $figures [list $name $figure $edge]]
        if {[has_values $values]} {
          append groups "          ${edge}_constraint (constraint) {\n            values ([table_rows $values [llength $transitions]]);\n          }\n"
        }
      }
      if {$groups ne ""} {
        append text "        timing () {\n          related_pin : \"clk\";\n          timing_type : $type;\n$groups        }\n"
      }
    }
  } else {
    set groups ""
    foreach edge {rise fall} {
      set values [dict get $figures [list $name $side $edge]]
      set slews [dict get $figures [list $name ${side}_slew $edge]]
      if {[has_values $values]} {
        append groups "          cell_$edge (delay) {\n            values ([table_rows $values [llength $loads]]);\n          }\n"
        append groups "          ${edge}_transition (delay) {\n            values ([table_rows $slews [llength $loads]]);\n          }\n"
      }
    }
    if {$groups ne ""} {
      append text "        timing () {\n          related_pin : \"clk\";\n          timing_type : rising_edge;\n$groups        }\n"
    }
  }
  append text "      }\n"
  return $text
}

proc write_model {path library side} {
  global figures capacitance transitions loads conditions design inputs outputs tag mode reset_bound
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  lassign $conditions voltage temperature

  set sink [open $path w]
  puts $sink "library ($library) {"
  puts $sink "  comment : \"$design, mode $mode, corner [string toupper $tag], [dict get {max late min early} $side]\
    clock-to-output. Arcs count from the clk pin and carry the block's derates. The rst_n setup is the delay to the\
    reset synchronizer with its setup and without clock insertion, for a set_max_delay -ignore_clock_latency of\
    $reset_bound ps at the top. Written by flow/block_model.tcl.\";"
  puts $sink "  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1, ff);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_voltage : $voltage;
  nom_temperature : $temperature;
  voltage_map (VDD, $voltage);
  voltage_map (VSS, 0);"
  puts $sink "  lu_table_template (constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 (\"[values_text $transitions]\");
    index_2 (\"[values_text $transitions]\");
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"[values_text $transitions]\");
    index_2 (\"[values_text $loads]\");
  }
  lu_table_template (insertion) {
    variable_1 : input_net_transition;
    index_1 (\"[values_text $transitions]\");
  }"

  # Bus types and members
  set buses {}
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    }
  }
  dict for {base indices} $buses {
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    puts $sink "  type (\"$base\") {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
  }"
  }

  puts $sink "  cell (\"$design\") {"
  puts $sink [format "    area : %.4f;" $area]
  puts $sink "    is_macro_cell : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }"

  # Clock pin with the insertion to the registers
  set clock_text "    pin (\"clk\") {\n      direction : input;\n      clock : true;\n"
  append clock_text "      related_power_pin : VDD;\n      related_ground_pin : VSS;\n"
  append clock_text [format "      capacitance : %.4f;\n" [dict get $capacitance clk]]
  foreach bound {min max} {
    append clock_text "      timing () {\n        timing_type : ${bound}_clock_tree_path;\n        timing_sense : positive_unate;\n"
    foreach edge {rise fall} {
      append clock_text "        cell_$edge (insertion) {\n          values (\"[values_text [dict get $figures [list clk insertion_$bound $edge]]]\");\n        }\n"
    }
    append clock_text "      }\n"
  }
  append clock_text "    }"
  puts $sink $clock_text

  # Single pins first, then one bus group for each base name
  set members {}
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict set members $base $name $direction
    } else {
      puts -nonewline $sink [pin_text $name $direction [dict get {max late min early} $side]]
    }
  }
  dict for {base names} $members {
    set direction [lindex [dict values $names] 0]
    puts $sink "    bus (\"$base\") {\n      bus_type : \"$base\";\n      direction : $direction;"
    dict for {name direction} $names {
      puts -nonewline $sink [pin_text $name $direction [dict get {max late min early} $side]]
    }
    puts $sink "    }"
  }
  puts $sink "  }\n}"
  close $sink
}

write_model $views/${design}_${mode}_${tag}_max.lib ${design}_${mode}_${tag}_max max
write_model $views/${design}_${mode}_${tag}_min.lib ${design}_${mode}_${tag}_min min
