# CLOCK core_clk (ps and fF, as the kit's Liberty)
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# MODE
# Functional mode has no scan shift.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps test-only behaviour off.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# FORCE PORT (west)
set force_inputs [get_ports {force_valid force_data[*]}]
set_input_delay {*}$outside -max 578 $force_inputs
set_input_delay {*}$outside -min 0 $force_inputs
set_output_delay {*}$outside -max 578 [get_ports force_ready]
set_output_delay {*}$outside -min 0 [get_ports force_ready]

# POSITION AND STATUS PORTS (east)
set_input_delay {*}$outside -max 400 [get_ports pos_ready]
set_input_delay {*}$outside -min 0 [get_ports pos_ready]
set east_outputs [get_ports {pos_valid pos_data[*] status_error[*] status_idle}]
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SCAN AND TEST PORTS (south)
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 445 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous at the pin and enters a synchronizer. Its input delay
# only anchors the pin for the timer. The bound that counts is the maximum delay
# to the synchronizer, one period without clock latency, and a hold check has
# no meaning for an asynchronous input.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 889
set_false_path -hold -from [get_ports rst_n]
