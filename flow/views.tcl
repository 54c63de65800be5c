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

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners' SPEF come from the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef

# TIMING MODEL
# The arcs start at the clk pin, so the model is timed from a copy of the
# mode's SDC without set_driving_cell. The max-delay bound on rst_n cannot be
# a Liberty arc and is left out, so rst_n gets the synchronizer's clocked
# setup. The test inputs stay free, so that the scan pins keep their arcs.
set source [open $::env(PROJECT_ROOT)/constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set kept [lsearch -all -inline -not -regexp $kept {^\s*set_max_delay\s.*get_ports rst_n}]
if {[llength $kept] != [llength $lines] - 2} {
  error "$mode.sdc has not exactly one set_driving_cell and one rst_n set_max_delay line to leave out"
}
set model_sdc $views/model_$mode.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(PROJECT_ROOT)/flow/block_model.tcl

if {$corner ne "slow"} {
  exit
}

# ABSTRACT AND NETLIST
# Both are the same at every corner. The abstract's bloated obstructions span
# the bounding box of the block's shapes, which ends 2 um below the die's top
# edge, and a chip router would use that strip inside the outline. An
# obstruction of the die's size on each metal layer makes them reach the edge.
# The database is not written back. Fillers and taps have no function and are
# left out of the netlist.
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
