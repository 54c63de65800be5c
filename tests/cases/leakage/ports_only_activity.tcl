# Activity on the clock port alone: no cell pin takes the workload's duty.
sta::set_power_input_port_activity [get_ports clk] 2.24972e+09 0.5
