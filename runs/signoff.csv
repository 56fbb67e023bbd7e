name,figure,value
flc,bench_cycles,4821
flc,bench_flits_per_kcycle,2001
flc,bench_window_end_ns,4131.6
flc,bench_window_start_ns,2052.5
flc,cell_area_um2,9056.1
flc,core_area_um2,38246.9
flc,die_area_um2,39079.5
flc,excepted_endpoints,638
flc,exceptions,16
flc,hold_slack_ns,0.008858
flc,max_delays_ns,1
flc,period_ns,1
flc,power_mw,97.2974
flc,setup_slack_ns,0.011094
flc,synth_cells,52679
flc,timed_endpoints,56540
flc,wire_length_um,713041
flc_1_2_2,bench_cycles,4821
flc_1_2_2,bench_flits_per_kcycle,2001
flc_1_2_2,bench_window_end_ns,4131.6
flc_1_2_2,bench_window_start_ns,2052.5
flc_1_2_2,cell_area_um2,9040.77
flc_1_2_2,core_area_um2,38246.9
flc_1_2_2,die_area_um2,39079.5
flc_1_2_2,excepted_endpoints,638
flc_1_2_2,exceptions,16
flc_1_2_2,hold_slack_ns,0.00333
flc_1_2_2,max_delays_ns,1
flc_1_2_2,period_ns,1
flc_1_2_2,power_mw,97.3306
flc_1_2_2,setup_slack_ns,0.026222
flc_1_2_2,synth_cells,52572
flc_1_2_2,timed_endpoints,56545
flc_1_2_2,wire_length_um,728555
