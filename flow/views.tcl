source [file join [file dirname [info script]] libraries.tcl]

# With several corners in one session the fast model takes the slow
# clock-to-output, which hides hold at the top, so each session loads one.
if {[llength $::env(CORNERS)] != 1} {
  error "views are written one corner a session, not for '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set tag [dict get {slow ss fast ff} $corner]
set part $::env(ICU_VIEW_PART)
set mode $::env(ICU_VIEW_MODE)
if {$mode ni {func shift}} {
  error "no timing mode '$mode'"
}
set views $::env(ICU_BUILD)/views
set design $::env(DESIGN_NAME)
file mkdir $views

read_db $::env(ICU_BUILD)/final/final.odb
set ::clock_tree_built 1

# SDC OF EACH MODE
# A session of its own, because the model below changes the constraints. Port
# budgets are resolved on the slow corner's parasitics.
if {$part eq "sdc"} {
  read_spef $views/${design}_ss.spef
  read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  exit
}
if {$part ne "model"} {
  error "no view part '$part'"
}

# PARASITICS
# The func session of a corner extracts and writes the SPEF, and the shift
# session of that corner reads the same file. ASAP7 has one set of extraction
# rules, so both corners' SPEF come from the same extraction.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$tag.spef
}
read_spef $views/${design}_$tag.spef

# TIMING MODEL
# The arcs start at the clk pin, so the model is timed from a copy of the
# mode's SDC without set_driving_cell. The rst_n bound is kept, because its
# -ignore_clock_latency path gives the figure of the rst_n setup arc.
set source [open $::env(PROJECT_ROOT)/constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set bounds [lsearch -all -inline -regexp $lines {^\s*set_max_delay\s.*get_ports rst_n}]
if {[llength $kept] != [llength $lines] - 1 || [llength $bounds] != 1} {
  error "$mode.sdc has not exactly one set_driving_cell line and one rst_n set_max_delay line"
}
if {![regexp {\s-ignore_clock_latency\s.*\s([0-9.]+)\s*$} [lindex $bounds 0] -> reset_bound]} {
  error "the rst_n set_max_delay of $mode.sdc is not an -ignore_clock_latency bound"
}
set model_sdc $views/model_$mode.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc

# The func SDC holds scan_en and test_mode at 0. Both are freed, so that the
# scan pins have the same arcs in the libraries of both modes.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
source $::env(PROJECT_ROOT)/flow/block_model.tcl

if {$corner ne "slow" || $mode ne "func"} {
  exit
}

# ABSTRACT AND NETLIST
# Both are the same at every corner and in both modes. The abstract's bloated
# obstructions span the bounding box of the block's shapes, which ends 2 um
# below the die's top edge, and a chip router would use that strip inside the
# outline. An obstruction of the die's size on each metal layer makes them
# reach the edge. The database is not written back. Fillers and taps have no
# function and are left out of the netlist.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views/$design.v
