source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(ICU_BUILD)/reports
file mkdir $reports

# DETAILED ROUTE
# The router follows the global routes kept in the database, which hold
# signals to M2 to M7. M1 serves pin access only, and M8 and M9 carry power.
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A net that the detailed routes leave over the ratio gets a diode and is
# routed again, once.
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.log

set violations [drt::detailed_route_num_drvs]
puts "ROUTE drc_violations $violations"

write_db $::env(ICU_BUILD)/route.odb
