# LEAKAGE RECOVERY ON THE ROUTED DATABASE
# Cells that do not need their speed take the next slower threshold (SLVT to
# LVT, then LVT to RVT). The clock tree, the clock gates and the registers
# keep their cells, so that the clock figures stay those of the vt_eco stage.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] threshold.tcl]
read_db $::env(ICU_BUILD)/vt_eco.odb
set ::clock_tree_built 1

# PARASITICS
# The kit's threshold views of a cell share their layout but for the implant,
# so no swap here or in the vt_eco stage moves a wire and the eco stage's
# extraction stays valid. Extraction is not repeated: it drops the router's
# patches from the wires in memory, and this stage writes the database back.
set reports $::env(ICU_BUILD)/reports
set spef $reports/eco.spef
if {![file exists $spef]} {
  error "no extracted parasitics of the eco stage: $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which it picks from the latencies when it is read, so it is read
# once the parasitics are in, as sign-off does.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

set block [ord::get_db_block]

# MARGINS (ps)
# Setup at SS keeps the 5 ps of the vt_eco stage. Hold keeps 6 ps at both
# corners for chip-level timing, or its value before the stage where that is
# lower.
set setup_margin 5.0
set hold_target  6.0
set batch_size   2000

# A batch that the check takes back whole, because a failing path has no swap
# of the batch on it or beside it, is tried again in halves down to this size.
set smallest_batch 100

# A threshold step lengthens a cell's delay at SS by about 17 to 24% (SLVT to
# LVT) and 23 to 33% (LVT to RVT) in the kit's tables, so the slack that a
# swap spends is estimated a little above that from the cell's own delay.
set delay_growth {SL 0.30 L 0.40}

# LIBERTY LEAKAGE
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

# The SS figures order the candidates and give the summaries.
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

# Leakage (nW at SS) of the standard cells by threshold.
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
  timing_summary LEAKAGE $tag
  set sums [leakage_by_threshold]
  puts [format "LEAKAGE %s liberty_leakage_ss_nw RVT %.1f LVT %.1f SLVT %.1f total %.1f" $tag \
    [dict get $sums R] [dict get $sums L] [dict get $sums SL] \
    [expr {[dict get $sums R] + [dict get $sums L] + [dict get $sums SL]}]]
}

# CELL FIGURES
proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return ""
  }
  return $value
}

# Worst setup slack (ps) through the cell's outputs, 1e30 where none is timed.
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
# on a clock net. A data cell that only loads a clock net still changes the
# tree's delay by its input capacitance, which differs between thresholds.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells go by the timer's names throughout. The database holds the names of
# the flattened hierarchy with escaped brackets, which the timer's queries do
# not find.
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

# BATCHES
# The batch's swaps are made together, then any that breaks setup at SS, hold
# at either corner, slew or capacitance is taken back until none does. A
# round that finds no swap of the batch to blame takes the rest of the batch
# back, which restores the clean state before it, and leaves those swaps in
# the dict named by whole_name.
proc check_batch {batch_name whole_name} {
  upvar $batch_name batch
  upvar $whole_name whole
  set whole {}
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
      return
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
    puts [format "LEAKAGE check round %d setup_ps %.2f hold_ps %s electrical %d taken_back %d" \
      $round $setup [join [lmap hold $holds {format %.2f $hold}] /] $electrical $taken]
    if {!$taken} {
      dict for {cell record} $batch {
        lassign $record master twin
        swap $cell $master
        dict set ::taken_back $cell [list $master $twin batch]
      }
      set whole $batch
      set batch {}
      puts "LEAKAGE check round $round took back the whole batch ([dict size $whole] swaps)"
      return
    }
  }
  error "batch not clean after 20 rounds of take-back"
}

# Swaps a batch (cell {master twin saved cost}) and keeps what passes the
# check. Where the check took the batch back whole, each half is tried on its
# own, since the state before the batch is restored. Returns the number of
# swaps kept.
proc try_batch {batch label} {
  set size [dict size $batch]
  dict for {cell record} $batch {
    lassign $record master twin
    swap $cell $twin
  }
  check_batch batch whole
  dict for {cell record} $batch {
    lassign $record master twin
    if {[dict exists $::swapped $cell]} {
      dict set ::swapped $cell [list [lindex [dict get $::swapped $cell] 0] $twin]
    } else {
      dict set ::swapped $cell [list $master $twin]
    }
    dict unset ::taken_back $cell
    dict incr ::swap_kinds "$master $twin"
  }
  set kept [dict size $batch]
  if {[dict size $whole] || [llength [split $label .]] > 2} {
    puts [format "LEAKAGE batch %s tried %d kept %d whole_back %d setup_ps %.1f" \
      $label $size $kept [dict size $whole] [worst slow max]]
  }
  if {[dict size $whole] > $::smallest_batch} {
    set cells [dict keys $whole]
    set middle [expr {[llength $cells] / 2}]
    set halves [list [lrange $cells 0 [expr {$middle - 1}]] [lrange $cells $middle end]]
    set part 0
    foreach half $halves {
      incr part
      set piece {}
      foreach cell $half {
        dict set piece $cell [dict get $whole $cell]
      }
      incr kept [try_batch $piece $label.$part]
    }
  }
  return $kept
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
  puts [format "LEAKAGE step %s candidates %d" $flavour [llength $ranked]]
  set kinds {}
  foreach entry $ranked {
    dict incr kinds [lindex $entry 1]
  }
  set out [open [file join $::reports leakage_candidates_$flavour.txt] w]
  puts $out "# Candidates of the leakage stage's step from $flavour (flow/leakage.tcl): cell, count"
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
    set batch {}
    foreach entry $chunk {
      lassign $entry cell master twin saved cost
      incr tried
      if {[cell_slack $cell] - $cost < $::setup_margin + 1.0} {
        incr no_slack
        continue
      }
      dict set batch $cell [list $master $twin $saved $cost]
    }
    set number [expr {$first / $::batch_size + 1}]
    set kept [try_batch $batch $flavour.$number]
    incr made $kept
    incr back [expr {[dict size $batch] - $kept}]
    puts [format "LEAKAGE step %s batch %d tried %d swapped %d taken_back %d setup_ps %.1f" \
      $flavour $number [llength $chunk] $kept [expr {[dict size $batch] - $kept}] [worst slow max]]
  }
  puts [format "LEAKAGE step %s tried %d no_slack %d swapped %d taken_back %d" \
    $flavour $tried $no_slack $made $back]
}

# THRESHOLD STEPS
summary before
set hold_before {}
foreach corner $::env(CORNERS) {
  dict set hold_before $corner [worst $corner min]
}
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Every batch must end as clean as the state before it. An input below the
# setup margin could never pass, so the stage then writes its input unchanged.
set swapped {}
set taken_back {}
set swap_kinds {}
set setup_before [worst slow max]
if {$setup_before >= $setup_margin} {
  threshold_step SL
  summary after_slvt
  threshold_step L
} else {
  puts [format "LEAKAGE no swaps: setup at SS is %.1f ps before the stage, below the %.1f ps margin" \
    $setup_before $setup_margin]
}
summary after

# SWAP LISTS
set out [open $reports/leakage_swaps.txt w]
puts $out "# Threshold swaps of the leakage stage (flow/leakage.tcl): instance, old cell, new cell"
dict for {cell pair} $swapped {
  puts $out "$cell [join $pair { }]"
}
close $out
set out [open $reports/leakage_kinds.txt w]
puts $out "# Swaps of the leakage stage (flow/leakage.tcl) by cell: old cell, new cell, count"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $swap_kinds] {
  puts $out "$pair $count"
}
close $out
set out [open $reports/leakage_taken_back.txt w]
puts $out "# Swaps of the leakage stage (flow/leakage.tcl) taken back: instance, cell, twin, reason"
dict for {cell record} $taken_back {
  puts $out "$cell [join $record { }]"
}
close $out
puts "LEAKAGE swapped [dict size $swapped] taken_back [dict size $taken_back]"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/leakage_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/leakage_hold_fast.rpt
write_db $::env(ICU_BUILD)/leakage.odb
