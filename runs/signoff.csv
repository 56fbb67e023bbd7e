name,figure,value
flc,bench_cycles,4821
flc,bench_flits_per_kcycle,2001
flc,bench_window_end_ns,4131.6
flc,bench_window_start_ns,2052.5
flc,cell_area_um2,8980.96
flc,core_area_um2,38246.9
flc,die_area_um2,39079.5
flc,excepted_endpoints,638
flc,exceptions,16
flc,hold_slack_ns,0.002875
flc,max_delays_ns,1
flc,period_ns,1
flc,power_mw,96.3723
flc,setup_slack_ns,0.023427
flc,synth_cells,52276
flc,timed_endpoints,56540
flc,wire_length_um,694843
flc_eco,bench_cycles,4821
flc_eco,bench_flits_per_kcycle,2001
flc_eco,bench_window_end_ns,4131.6
flc_eco,bench_window_start_ns,2052.5
flc_eco,cell_area_um2,9026.65
flc_eco,core_area_um2,38246.9
flc_eco,die_area_um2,39079.5
flc_eco,excepted_endpoints,638
flc_eco,exceptions,16
flc_eco,hold_slack_ns,0.007782
flc_eco,max_delays_ns,1
flc_eco,period_ns,1
flc_eco,power_mw,96.3875
flc_eco,setup_slack_ns,0.023927
flc_eco,synth_cells,52552
flc_eco,timed_endpoints,56540
flc_eco,wire_length_um,696588
