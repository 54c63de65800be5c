# TIMING QUERIES
proc test_inputs_free {free} {
  foreach port {scan_en test_mode} {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

proc slack_ps {value} {
  if {$value > 1e29} {
    return 1e30
  }
  return [expr {$value * 1e12}]
}

proc worst {corner side} {
  slack_ps [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Worst slack at both corners in both modes, and the slew and capacitance
# misses, each line led by the stage's prefix and the tag.
proc timing_summary {prefix tag} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s %s setup_ps %.1f hold_ps %.1f tns_ps %.1f" $prefix $tag $corner \
      [worst $corner max] [worst $corner min] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]]
  }
  test_inputs_free 1
  foreach corner $::env(CORNERS) {
    puts [format "%s %s %s shift_hold_ps %.1f" $prefix $tag $corner [worst $corner min]]
  }
  test_inputs_free 0
  puts [format "%s %s max_slew_violations %d max_cap_violations %d" $prefix $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# THRESHOLD TWINS
# The next slower threshold of the same cell, or "" at RVT.
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]
      || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    if {[llength [get_lib_cells -quiet */$twin]]} {
      return $twin
    }
  }
  return ""
}

# PATH CELLS
proc output_pins {cell} {
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# Cells of a path's data part: every cell from the launching register (its
# clock pin ends the walk) or the input port to the endpoint, the capturing
# register left out. Clock gates are left alone.
proc data_path_cells {names} {
  set cells {}
  foreach name [lrange $names 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      break
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match ICG* [get_property [get_cells $cell] ref_name]]
        && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  return $cells
}
