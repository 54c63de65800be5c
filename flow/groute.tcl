source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/cts.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(ICU_BUILD)/reports
file mkdir $reports

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "GROUTE %s %s %s worst_slack_ps %s tns_ps %s" $stage $corner $check \
        [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
    }
  }
}

# GLOBAL ROUTE
# Overflow stops the stage. The congestion report and the database are kept
# for the map viewer.
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $::env(ICU_BUILD)/groute_congested.odb
  puts "GROUTE global route failed: $message"
  puts "GROUTE congestion report $reports/congestion.rpt"
  exit 1
}
estimate_parasitics -global_routing
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which it picks from the latencies when it is read, so it is read
# once the parasitics are in, as sign-off does.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
report_slack routed

# HOLD REPAIR ON GLOBAL ROUTES
# Hold is repaired with both test inputs free, and the routes of the touched
# nets are redone incrementally. Setup is not repaired here: a run that did
# (about 4,000 moves, -139.4 to -114.0 ps) ended its incremental reroute with
# congestion (GRT-0116, run groute-1), so setup now stays as the tree's repair
# left it.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Detailed routing took up to 16.5 ps (99.9th percentile 13.7 ps) from endpoints repaired to 10 ps at FF
# (scripts/hold_shift.tcl, route-2); 18 ps covers that, and the eco stage mends the rarer larger losses.
repair_timing -hold -hold_margin 18 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt} message]} {
  write_db $::env(ICU_BUILD)/groute_congested.odb
  puts "GROUTE incremental route failed: $message"
  exit 1
}
estimate_parasitics -global_routing
report_slack repaired

# ANTENNAS
# Diodes go in on the global routes, and the routes of their nets are redone.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
write_guides $reports/route.guide

write_db $::env(ICU_BUILD)/groute.odb
