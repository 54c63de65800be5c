source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(ICU_BUILD)/reports
file mkdir $reports

# GLOBAL ROUTE
# Overflow stops the stage. The congestion report and the database are kept
# for the map viewer.
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $::env(ICU_BUILD)/route_congested.odb
  puts "ROUTE global route failed: $message"
  puts "ROUTE congestion report $reports/congestion.rpt"
  exit 1
}
write_guides $reports/route.guide

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "ROUTE global %s %s worst_slack_ps %s tns_ps %s" $corner $check \
      [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
  }
}

# DETAILED ROUTE
# The router keeps to the layers of the global route (M2 to M7, from the
# platform's routing script). M1 serves pin access only, and M8 and M9 carry
# power.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "ROUTE drc_violations $violations"

write_db $::env(ICU_BUILD)/route.odb
