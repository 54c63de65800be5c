# PROCEDURES OF THE THRESHOLD ECOS
# The threshold ECO stage (flow/vt_eco.tcl) keeps its own copies of the first
# group, because a change to that file would key a new build of the released
# database.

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

# LEAKAGE OF THE KIT CELLS
proc keep_largest {table_name cell value} {
  upvar $table_name table
  if {$cell ne "" && (![dict exists $table $cell] || $value > [dict get $table $cell])} {
    dict set table $cell $value
  }
}

# The state-independent leakage (the leakage_power group without a 'when') of
# every cell in the given Liberty files, in the library's unit (pW for the
# kit). The kit's cells have no cell_leakage_power attribute.
proc liberty_leakage {files} {
  set table {}
  foreach file $files {
    set lines [split [exec zcat -f $file | grep -E {^\s*(cell \(|leakage_power \(\)|value :|when :)}] \n]
    set cell ""
    set state none
    set value 0
    foreach line $lines {
      # A group whose value is not followed by a condition is the
      # state-independent one.
      if {$state eq "value"} {
        if {![regexp {when :} $line]} {
          keep_largest table $cell $value
        }
        set state none
      }
      if {[regexp {^\s*cell \((\S+)\)} $line -> name]} {
        set cell $name
      } elseif {[regexp {leakage_power \(\)} $line]} {
        set state group
      } elseif {$state eq "group" && [regexp {value : ([-0-9.eE+]+);} $line -> value]} {
        set state value
      }
    }
    if {$state eq "value"} {
      keep_largest table $cell $value
    }
  }
  return $table
}
