source [file join [file dirname [info script]] libraries.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ICU_BUILD)/synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(ICU_MACRO_HALO)
set utilization $::env(ICU_UTILIZATION)
set growth $::env(ICU_CELL_GROWTH)
set aspect $::env(ICU_ASPECT_RATIO)
set margin $::env(ICU_CORE_MARGIN)
set channel $::env(ICU_BANK_CHANNEL)

# SYNTHESIZED AREA
set cell_area 0.0
set atom_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match u_atom.* [$inst getName]]} {
    set atom_area [expr {$atom_area + $area}]
  }
}
set estimate [expr {$cell_area * $growth}]

# MACROS BY QUERY
set atom_rams [get_cells -filter "ref_name == fakeram7_256x256" *]
set bank_rams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $atom_rams] != 1 || [llength $bank_rams] != 8} {
  error "expected one atom RAM and eight bank RAMs, found [llength $atom_rams] and [llength $bank_rams]"
}
set atom_ram [sta::sta_to_db_inst [lindex $atom_rams 0]]
set banks {}
foreach cell $bank_rams {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "bank RAM [$inst getName] has no bank index in its name"
  }
  dict set banks $index $inst
}
set ram_width [expr {[[$atom_ram getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$atom_ram getMaster] getHeight] / double($dbu)}]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Macro boxes in core coordinates (um) for a core of the given size. The atom
# RAM sits in the south-west corner with its pins turned east. Banks 0 to 3 form
# the north row and 4 to 7 the south row, west to east, in two mirrored pairs a
# row so that each pair's pin edges face the channel between them.
proc macro_plan {width height} {
  global atom_ram banks ram_width ram_height bank_width bank_height halo channel
  global atom_area growth utilization
  set plan [list [list $atom_ram 0.0 0.0 $ram_width $ram_height MY]]
  set atom_column [expr {max(10.0, $atom_area * $growth / $utilization / $height)}]
  set span_start [expr {$ram_width + $halo + $atom_column}]
  set span [expr {$width - $span_start}]
  set pair_width [expr {2 * $bank_width + $channel}]
  if {$span < 2 * $pair_width} {
    error "core width $width leaves no room for the bank pairs"
  }
  dict for {index inst} $banks {
    set slot [expr {$index % 4}]
    set pair [expr {$slot / 2}]
    set center [expr {$span_start + $span * (2 * $pair + 1) / 4.0}]
    if {$slot % 2 == 0} {
      set x [expr {$center - $pair_width / 2.0}]
      set orient MY
    } else {
      set x [expr {$center + $pair_width / 2.0 - $bank_width}]
      set orient R0
    }
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {$index < 4 ? $height - $bank_height : 0.0}]
    lappend plan [list $inst $x $y $bank_width $bank_height $orient]
  }
  return $plan
}

# Area of the union of the macros and their halos, clipped to the core.
proc blocked_area {plan width height} {
  global halo
  set boxes {}
  set xs [list 0.0 $width]
  foreach entry $plan {
    lassign $entry inst x y w h
    set box [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y - $halo)}] \
      [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set top -1.0
    foreach interval [lsort -real -index 0 $spans] {
      lassign $interval low high
      set low [expr {max($low, $top)}]
      if {$high > $low} {
        set covered [expr {$covered + $high - $low}]
        set top $high
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# CORE SIZE
# The free area holds the estimate at the target utilization. Height is a
# multiple of eight rows (2.16 um), so that macros flush with either core edge
# keep their M4 pins on track. An outline given in ICU_DIE_SIZE is taken as is.
if {$::env(ICU_DIE_SIZE) eq ""} {
  set free_area [expr {$estimate / $utilization}]
  set height [expr {sqrt($free_area / $aspect)}]
  for {set step 0} {$step < 20} {incr step} {
    set width [expr {$aspect * $height}]
    set blocked [blocked_area [macro_plan $width $height] $width $height]
    set height [expr {sqrt(($free_area + $blocked) / $aspect)}]
  }
  set height [expr {round($height / 2.16) * 2.16}]
  set width [expr {round($aspect * $height / 0.432) * 0.432}]
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
} else {
  lassign $::env(ICU_DIE_SIZE) die_width die_height
  set width [expr {$die_width - 2 * $margin}]
  set height [expr {$die_height - 2 * $margin}]
}
set plan [macro_plan $width $height]
set blocked [blocked_area $plan $width $height]
set free [expr {$width * $height - $blocked}]

puts "FLOORPLAN cells $cell_count"
puts [format "FLOORPLAN synthesized_area_um2 %.1f" $cell_area]
puts [format "FLOORPLAN growth %.2f" $growth]
puts [format "FLOORPLAN estimated_area_um2 %.1f" $estimate]
puts [format "FLOORPLAN atom_unit_area_um2 %.1f" $atom_area]
puts [format "FLOORPLAN core_um %.3f %.3f" $width $height]
puts [format "FLOORPLAN die_um %.3f %.3f" $die_width $die_height]
puts [format "FLOORPLAN macro_and_halo_area_um2 %.1f" $blocked]
puts [format "FLOORPLAN free_area_um2 %.1f" $free]
puts [format "FLOORPLAN expected_utilization %.3f" [expr {$estimate / $free}]]

# DIE AND ROWS
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# MACROS
foreach entry $plan {
  lassign $entry inst x y w h orient
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $margin}] [expr {$y + $margin}]] \
    -orientation $orient -exact
  set distance [expr {round($halo * $dbu)}]
  $inst setHalo $distance $distance $distance $distance 0
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CROSSBAR AREA
# A partial blockage keeps the centre sparse for the crossbar wiring.
if {$::env(ICU_CENTER_DENSITY) ne ""} {
  set center_x [expr {$margin + $width / 2.0 + ($ram_width + $halo) / 2.0}]
  set center_y [expr {$margin + $height / 2.0}]
  set half_width [expr {$width / 6.0}]
  set half_height [expr {($height - 2 * $bank_height) / 4.0}]
  create_blockage -region [list [expr {$center_x - $half_width}] [expr {$center_y - $half_height}] \
    [expr {$center_x + $half_width}] [expr {$center_y + $half_height}]] \
    -max_density [expr {round(100 * $::env(ICU_CENTER_DENSITY))}]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
# The clock and reset enter between the two south bank pairs, and the test
# pins between the atom RAM and the first pair.
set south_x {}
foreach entry [lrange $plan 1 end] {
  lassign $entry inst x y
  if {$y == 0.0} {
    lappend south_x [expr {$margin + $x}]
  }
}
set south_x [lsort -real $south_x]
set test_left [expr {$margin + $ram_width + $halo}]
set test_right [expr {[lindex $south_x 0] - $halo}]
set clock_center [expr {([lindex $south_x 1] + $bank_width + [lindex $south_x 2]) / 2.0}]
set force_bottom [expr {$margin + $ram_height + $halo}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $force_bottom [expr {$die_height - $margin}]] \
  -pin_names [port_names {force_valid force_data[*] force_ready}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $margin [expr {$die_height - $margin}]] \
  -pin_names [port_names {pos_valid pos_data[*] pos_ready status_error[*] status_idle}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$clock_center - 4.0}] [expr {$clock_center + 4.0}]] \
  -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $test_left $test_right] \
  -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_db $::env(ICU_BUILD)/floorplan.odb
