source [file join [file dirname [info script]] libraries.tcl]

# With several corners in one session the fast model takes the slow
# clock-to-output, which hides hold at the top, so each session loads one.
if {[llength $::env(CORNERS)] != 1} {
  error "views are written one corner a session, not for '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set tag [dict get {slow ss fast ff} $corner]
set mode $::env(ICU_VIEW_MODE)
set views $::env(ICU_BUILD)/views
set design $::env(DESIGN_NAME)
file mkdir $views

read_db $::env(ICU_BUILD)/final/final.odb
set ::clock_tree_built 1

# SDC OF THE TEST MODE
# Its port budgets are resolved on the slow corner's parasitics, as those of
# the functional SDC below.
if {$mode ne "func"} {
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
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the functional SDC without
# set_driving_cell. The test inputs stay free, so that the scan pins keep
# their arcs. The model carries the SDC's derates.
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "func.sdc has no set_driving_cell line to leave out"
}
set model_sdc $views/model_func.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
write_timing_model -scene $corner -library_name ${design}_$tag -cell_name $design \
  $views/${design}_$tag.lib

if {$corner ne "slow"} {
  exit
}

# FUNCTIONAL SDC
# Read in full over the model's copy, which adds the driving cells and the
# mode's case analysis back. Written from the setup corner only.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
write_sdc -no_timestamp $views/${design}_func.sdc

# ABSTRACT AND NETLIST
# Both are the same at every corner. Fillers and taps have no function and are
# left out of the netlist.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views/$design.v
