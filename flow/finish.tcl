source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/leakage.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set final $::env(ICU_BUILD)/final
set reports $::env(ICU_BUILD)/reports
file mkdir $final $reports

# NET NAMES
# The clock tree stage named the nets below its pads, split leaves and RAM
# feeds after the cells that drive them, and a Verilog netlist cannot hold a
# net and a cell of one name (the netlist reader stops there). Such nets take
# a _net suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "FINISH nets renamed $renamed"

# FILLER
# Decap cells carry M1 shapes that can break spacing to routed wires, so only
# the platform's plain fillers go in after routing.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect

# FINAL CHECKS
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports/final_antennas.log
report_design_area

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $final/final.odb
write_def $final/final.def

# GDS
# KLayout finds the LEFs of a .lyt relative to the DEF's folder, so the
# technology file is generated next to the DEF. A GDS streamed without them
# loses its vias with only a warning. The layer map is the one in the
# platform's .lyt. The two RAMs have no layout in the kit and stay empty.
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

# ROUTED TIMING
# Each corner reads the extracted parasitics under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/final.spef
}
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which it picks from the latencies when it is read, so it is read
# once the parasitics are in, as sign-off does.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "FINISH %s %s worst_slack_ps %s tns_ps %s" $corner $check \
      [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
  }
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 \
    > $reports/final_hold_$corner.rpt
}
