name,figure,value
pilaster_icu,bench_step_cycles,7022
pilaster_icu,cell_area_um2,17033.6
pilaster_icu,core_area_um2,42354.3
pilaster_icu,die_area_um2,44162.7
pilaster_icu,excepted_endpoints,4
pilaster_icu,exceptions,7
pilaster_icu,hold_slack_ns,0.003454
pilaster_icu,max_delays_ns,0.889
pilaster_icu,period_ns,0.889
pilaster_icu,power_mw,112.18
pilaster_icu,setup_slack_ns,0.004534
pilaster_icu,synth_cells,113371
pilaster_icu,timed_endpoints,90326
pilaster_icu,wire_length_um,862492
pilaster_icu-leakage,bench_step_cycles,6534
pilaster_icu-leakage,cell_area_um2,17047.5
pilaster_icu-leakage,core_area_um2,42354.3
pilaster_icu-leakage,die_area_um2,44162.7
pilaster_icu-leakage,excepted_endpoints,4
pilaster_icu-leakage,exceptions,7
pilaster_icu-leakage,hold_slack_ns,0.006002
pilaster_icu-leakage,max_delays_ns,0.889
pilaster_icu-leakage,period_ns,0.889
pilaster_icu-leakage,power_mw,111.899
pilaster_icu-leakage,setup_slack_ns,0.003019
pilaster_icu-leakage,synth_cells,114079
pilaster_icu-leakage,timed_endpoints,90326
pilaster_icu-leakage,wire_length_um,867334
