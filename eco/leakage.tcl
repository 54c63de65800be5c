# LEAKAGE ECO ON THE RELEASED DATABASE
# Cells that do not need their speed take the next slower threshold (SLVT to
# LVT, then LVT to RVT). The kit's threshold views of a cell share their
# layout but for the implant, so no cell, wire, via, pin or fill shape moves
# and the released extraction stays valid. The clock tree, the clock gates
# and the registers keep their cells, so that the clock figures stay those of
# the release.
source $::env(PROJECT_ROOT)/flow/libraries.tcl
source [file join [file dirname [info script]] threshold.tcl]

set release $::env(ICU_RELEASE)/final
foreach file {final.odb final.spef} {
  if {![file exists $release/$file]} {
    error "no released $file in $release"
  }
}
read_db $release/final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $release/final.spef
}

set block [ord::get_db_block]
set final $::env(ICU_BUILD)/final
set reports $::env(ICU_BUILD)/reports
file mkdir $final $reports

# MARGINS (ps)
# Setup at SS keeps the 5 ps that the threshold ECO stage needed, since
# sign-off reads the force-port paths about 2 ps worse than this timer. Hold
# keeps the release's 6 ps at FF for chip-level timing, or its value before
# the ECO where that is lower.
set setup_margin 5.0
set hold_target  6.0
set batch_size   2000

# A threshold step lengthens a cell's delay at SS by about 17 to 24% (SLVT to
# LVT) and 23 to 33% (LVT to RVT) in the kit's tables, so the slack that a
# swap spends is estimated a little above that from the cell's own delay.
set delay_growth {SL 0.30 L 0.40}

# The kit's state-independent leakage at SS orders the candidates.
set leakage [liberty_leakage $::env(SLOW_LIB_FILES)]

proc cell_leakage {master} {
  if {![dict exists $::leakage $master]} {
    error "no leakage figure for $master in the slow corner's Liberty"
  }
  return [dict get $::leakage $master]
}

proc threshold_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}

# Leakage (nW at SS) of the standard cells by threshold, and in total.
proc leakage_by_threshold {} {
  set sums {R 0.0 L 0.0 SL 0.0}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set flavour [threshold_of $master]
    if {$flavour ne "" && [dict exists $::leakage $master]} {
      dict set sums $flavour [expr {[dict get $sums $flavour] + [dict get $::leakage $master] / 1000.0}]
    }
  }
  return $sums
}

proc summary {tag} {
  foreach corner $::env(CORNERS) {
    puts [format "LEAKAGE_ECO %s %s setup_ps %.1f hold_ps %.1f tns_ps %.1f" $tag $corner \
      [worst $corner max] [worst $corner min] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]]
  }
  test_inputs_free 1
  foreach corner $::env(CORNERS) {
    puts [format "LEAKAGE_ECO %s %s shift_hold_ps %.1f" $tag $corner [worst $corner min]]
  }
  test_inputs_free 0
  puts [format "LEAKAGE_ECO %s max_slew_violations %d max_cap_violations %d" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set sums [leakage_by_threshold]
  puts [format "LEAKAGE_ECO %s liberty_leakage_ss_nw RVT %.1f LVT %.1f SLVT %.1f total %.1f" $tag \
    [dict get $sums R] [dict get $sums L] [dict get $sums SL] \
    [expr {[dict get $sums R] + [dict get $sums L] + [dict get $sums SL]}]]
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return ""
  }
  return $value
}

# Worst setup slack (ps) through the cell's outputs; 1e30 where none is timed.
proc cell_slack {name} {
  set worst 1e30
  foreach pin [output_pins $name] {
    set slack [pin_figure $pin slack_max]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The cell's own delay (ps) on its latest arc at SS: latest output arrival
# less latest input arrival.
proc cell_delay {name} {
  set latest_in ""
  set latest_out ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set arrival ""
    foreach edge {rise fall} {
      set value [pin_figure $pin arrival_max_$edge]
      if {$value ne "" && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
      }
    }
    if {$arrival eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      if {$latest_out eq "" || $arrival > $latest_out} {
        set latest_out $arrival
      }
    } elseif {$latest_in eq "" || $arrival > $latest_in} {
      set latest_in $arrival
    }
  }
  if {$latest_in eq "" || $latest_out eq ""} {
    return 0.0
  }
  return [expr {max(0.0, $latest_out - $latest_in)}]
}

# CANDIDATES
# Core cells with a slower twin, other than registers, clock gates and cells
# on a clock net. A cell that only loads a clock net still changes the tree's
# delay by its input capacitance, which differs between thresholds.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells go by the timer's names throughout, which the database holds escaped.
proc candidates {flavour} {
  set list {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [threshold_of $name] ne $flavour
        || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || [$inst isDoNotTouch]
        || [on_clock_net $inst]} {
      continue
    }
    set twin [slower_twin $name]
    if {$twin eq ""} {
      continue
    }
    lappend list [list [get_full_name $cell] $name $twin]
  }
  return $list
}

proc swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# TAKE-BACK
# Paths below the margin, each with its slack and the pins from the endpoint
# back to its start.
proc paths_below {margin side corners} {
  set paths {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      lappend paths [list [slack_ps [$end slack]] \
                       [lmap pin [[$end path] pins] {get_full_name $pin}]]
    }
  }
  return $paths
}

# Cells of the batch next to a path without lying on it: loads of its nets,
# whose input capacitance a swap changes, and drivers of the other inputs of
# its cells, whose slower slew the timer carries to the cell's output.
proc beside_path {names batch} {
  set cells {}
  set on_path {}
  foreach name $names {
    dict set on_path $name 1
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set neighbours [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set owner [get_cells -of_objects $pin]
      foreach input [get_pins -quiet -of_objects $owner -filter "direction == input"] {
        if {![dict exists $on_path [get_full_name $input]]} {
          set net [get_nets -quiet -of_objects $input]
          if {$net ne ""} {
            lappend neighbours {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
          }
        }
      }
      foreach other $neighbours {
        set cell [get_full_name [get_cells -of_objects $other]]
        if {[dict exists $batch $cell]} {
          lappend cells $cell
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Swaps of the batch on each path below the margin are taken back, the
# cheapest leakage first, until their estimated cost covers the path's
# deficit. A path with no such swap on it takes back the swaps beside it.
# Returns the number taken back.
proc take_back {batch_name margin side corners reason} {
  upvar $batch_name batch
  set count 0
  foreach entry [paths_below $margin $side $corners] {
    lassign $entry slack names
    set deficit [expr {$margin - $slack}]
    set on_path {}
    foreach cell [data_path_cells $names] {
      if {[dict exists $batch $cell]} {
        lappend on_path [list $cell [dict get $batch $cell]]
      }
    }
    if {![llength $on_path]} {
      foreach cell [beside_path $names $batch] {
        lappend on_path [list $cell [dict get $batch $cell]]
      }
    }
    # Entries: cell {master twin saved cost}
    set covered 0.0
    foreach item [lsort -real -index {1 2} $on_path] {
      lassign $item cell record
      lassign $record master twin saved cost
      if {![dict exists $batch $cell]} {
        continue
      }
      swap $cell $master
      dict unset batch $cell
      dict set ::taken_back $cell [list $master $twin $reason]
      incr count
      set covered [expr {$covered + $cost}]
      if {$side eq "max" && $covered >= $deficit} {
        break
      }
    }
  }
  return $count
}

# Pins over a slew or capacitance limit, from the checker's report.
proc electrical_violators {} {
  set file [file join $::reports leakage_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    set word [lindex [split [string trim $line]] 0]
    if {[string first / $word] > 0 && [get_pins -quiet $word] ne ""} {
      lappend pins $word
    }
  }
  close $input
  return $pins
}

proc take_back_electrical {batch_name} {
  upvar $batch_name batch
  set count 0
  foreach name [electrical_violators] {
    set pin [get_pins $name]
    set cells [list [get_full_name [get_cells -of_objects $pin]]]
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      lappend cells [get_full_name [get_cells -of_objects $other]]
    }
    foreach cell [lsort -unique $cells] {
      if {[dict exists $batch $cell]} {
        lassign [dict get $batch $cell] master twin
        swap $cell $master
        dict unset batch $cell
        dict set ::taken_back $cell [list $master $twin electrical]
        incr count
      }
    }
  }
  return $count
}

# One batch: the swaps are made together, then any that breaks setup at SS,
# hold at either corner, slew or capacitance is taken back until none does.
# A round that finds no swap of the batch to blame takes the whole batch back,
# which restores the clean state before it.
proc check_batch {batch_name} {
  upvar $batch_name batch
  set back 0
  for {set round 1} {$round <= 20} {incr round} {
    set setup [worst slow max]
    set hold_ok 1
    set holds {}
    foreach corner $::env(CORNERS) {
      set hold [worst $corner min]
      lappend holds $hold
      if {$hold < min($::hold_target, [dict get $::hold_before $corner])} {
        set hold_ok 0
      }
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$setup >= $::setup_margin && $hold_ok && $electrical <= $::electrical_before} {
      return $back
    }
    set taken 0
    if {$setup < $::setup_margin} {
      incr taken [take_back batch $::setup_margin max slow setup]
    }
    if {!$hold_ok} {
      foreach corner $::env(CORNERS) {
        set floor [expr {min($::hold_target, [dict get $::hold_before $corner])}]
        incr taken [take_back batch $floor min $corner hold]
      }
    }
    if {$electrical > $::electrical_before} {
      incr taken [take_back_electrical batch]
    }
    puts [format "LEAKAGE_ECO check round %d setup_ps %.2f hold_ps %s electrical %d taken_back %d" \
      $round $setup [join [lmap hold $holds {format %.2f $hold}] /] $electrical $taken]
    if {!$taken} {
      dict for {cell record} $batch {
        lassign $record master twin
        swap $cell $master
        dict set ::taken_back $cell [list $master $twin batch]
        incr taken
      }
      set batch {}
      puts "LEAKAGE_ECO check round $round took back the whole batch ($taken swaps)"
    }
    incr back $taken
  }
  error "batch not clean after 20 rounds of take-back"
}

# One threshold step over every candidate of a flavour, in batches ordered by
# leakage saved per picosecond of slack spent.
proc threshold_step {flavour} {
  set growth [dict get $::delay_growth $flavour]
  set ranked {}
  foreach entry [candidates $flavour] {
    lassign $entry cell master twin
    set saved [expr {[cell_leakage $master] - [cell_leakage $twin]}]
    set cost [expr {$growth * [cell_delay $cell]}]
    lappend ranked [list $cell $master $twin $saved $cost [expr {$saved / max($cost, 0.1)}]]
  }
  set ranked [lsort -real -decreasing -index 5 $ranked]
  puts [format "LEAKAGE_ECO step %s candidates %d" $flavour [llength $ranked]]
  set kinds {}
  foreach entry $ranked {
    dict incr kinds [lindex $entry 1]
  }
  set out [open [file join $::reports leakage_candidates_$flavour.txt] w]
  puts $out "# Candidates of the leakage ECO's step from $flavour (eco/leakage.tcl): cell, count"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $out "$master $count"
  }
  close $out

  set tried 0
  set no_slack 0
  set made 0
  set back 0
  for {set first 0} {$first < [llength $ranked]} {incr first $::batch_size} {
    set chunk [lrange $ranked $first [expr {$first + $::batch_size - 1}]]
    # Slack is read for the whole chunk before any of its swaps.
    set chosen {}
    foreach entry $chunk {
      lassign $entry cell master twin saved cost
      incr tried
      if {[cell_slack $cell] - $cost < $::setup_margin + 1.0} {
        incr no_slack
        continue
      }
      lappend chosen $entry
    }
    set batch {}
    foreach entry $chosen {
      lassign $entry cell master twin saved cost
      swap $cell $twin
      dict set batch $cell [list $master $twin $saved $cost]
    }
    set taken [check_batch batch]
    incr back $taken
    incr made [dict size $batch]
    dict for {cell record} $batch {
      lassign $record master twin
      if {[dict exists $::swapped $cell]} {
        dict set ::swapped $cell [list [lindex [dict get $::swapped $cell] 0] $twin]
      } else {
        dict set ::swapped $cell [list $master $twin]
      }
      dict incr ::swap_kinds "$master $twin"
    }
    puts [format "LEAKAGE_ECO step %s batch %d tried %d swapped %d taken_back %d setup_ps %.1f" \
      $flavour [expr {$first / $::batch_size + 1}] [llength $chunk] [dict size $batch] $taken \
      [worst slow max]]
  }
  puts [format "LEAKAGE_ECO step %s tried %d no_slack %d swapped %d taken_back %d" \
    $flavour $tried $no_slack $made $back]
}

# THRESHOLD STEPS
summary before
set hold_before {}
foreach corner $::env(CORNERS) {
  dict set hold_before $corner [worst $corner min]
}
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set swapped {}
set taken_back {}
set swap_kinds {}
threshold_step SL
summary after_slvt
threshold_step L
summary after

# SWAP LISTS
set out [open $reports/leakage_swaps.txt w]
puts $out "# Threshold swaps of the leakage ECO (eco/leakage.tcl): instance, released cell, new cell"
dict for {cell pair} $swapped {
  puts $out "$cell [join $pair { }]"
}
close $out
set out [open $reports/leakage_kinds.txt w]
puts $out "# Swaps of the leakage ECO (eco/leakage.tcl) by cell: old cell, new cell, count"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $swap_kinds] {
  puts $out "$pair $count"
}
close $out
set out [open $reports/leakage_taken_back.txt w]
puts $out "# Swaps of the leakage ECO (eco/leakage.tcl) taken back: instance, cell, twin, reason"
dict for {cell record} $taken_back {
  puts $out "$cell [join $record { }]"
}
close $out
puts "LEAKAGE_ECO swapped [dict size $swapped] taken_back [dict size $taken_back]"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/leakage_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/leakage_hold_fast.rpt

# DATABASE, DEF AND GDS
# Written before extraction, which drops the router's patches. The GDS is
# streamed as the finish stage streams it.
write_db $final/final.odb
write_def $final/final.def
set lyt $final/klayout.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $final
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$final/final.def \
  -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= \
  -rd out_file=$final/final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/final.spef
}
summary extracted
