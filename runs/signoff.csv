name,figure,value
igu_slice,bench_conflict_free_elements_per_cycle,8
igu_slice,bench_cycles,4198
igu_slice,bench_measure_end_ns,2708
igu_slice,bench_measure_start_ns,890
igu_slice,bench_random_elements_per_cycle,7.39
igu_slice,cell_area_um2,2961.58
igu_slice,core_area_um2,7056.14
igu_slice,die_area_um2,7446.88
igu_slice,excepted_endpoints,0
igu_slice,exceptions,3
igu_slice,hold_slack_ns,0.011359
igu_slice,period_ns,0.909
igu_slice,power_mw,33.378
igu_slice,setup_slack_ns,0.035666
igu_slice,synth_cells,14884
igu_slice,timed_endpoints,41401
igu_slice,wire_length_um,122930
igu_slice-1200,bench_conflict_free_elements_per_cycle,8
igu_slice-1200,bench_cycles,4176
igu_slice-1200,bench_measure_end_ns,2482
igu_slice-1200,bench_measure_start_ns,816
igu_slice-1200,bench_random_elements_per_cycle,7.4
igu_slice-1200,bench_rsp_pin_wait,0
igu_slice-1200,cell_area_um2,2943.79
igu_slice-1200,core_area_um2,7056.14
igu_slice-1200,die_area_um2,7446.88
igu_slice-1200,excepted_endpoints,0
igu_slice-1200,exceptions,3
igu_slice-1200,hold_slack_ns,0.009099
igu_slice-1200,period_ns,0.833
igu_slice-1200,power_mw,35.8166
igu_slice-1200,setup_slack_ns,0.027599
igu_slice-1200,synth_cells,14884
igu_slice-1200,timed_endpoints,41401
igu_slice-1200,wire_length_um,122453
igu_top,bench_conflict_free_elements_per_cycle,8
igu_top,bench_cycles,4198
igu_top,bench_measure_end_ns,2708
igu_top,bench_measure_start_ns,890
igu_top,bench_random_elements_per_cycle,7.39
igu_top,cell_area_um2,9860.31
igu_top,core_area_um2,105650
igu_top,die_area_um2,107313
igu_top,excepted_endpoints,416
igu_top,exceptions,13
igu_top,hold_slack_ns,0.007267
igu_top,max_delays_ns,10.909
igu_top,period_ns,0.909
igu_top,power_mw,304.397
igu_top,setup_slack_ns,0.018
igu_top,synth_cells,31699
igu_top,timed_endpoints,118651
igu_top,wire_length_um,1.00767e+06
igu_top-1200,bench_conflict_free_elements_per_cycle,8
igu_top-1200,bench_cycles,4176
igu_top-1200,bench_measure_end_ns,2482
igu_top-1200,bench_measure_start_ns,816
igu_top-1200,bench_random_elements_per_cycle,7.4
igu_top-1200,bench_rsp_pin_wait,0
igu_top-1200,cell_area_um2,12039.8
igu_top-1200,core_area_um2,105650
igu_top-1200,die_area_um2,107313
igu_top-1200,excepted_endpoints,432
igu_top-1200,exceptions,13
igu_top-1200,hold_slack_ns,0.001489
igu_top-1200,max_delays_ns,10.833
igu_top-1200,period_ns,0.833
igu_top-1200,power_mw,340.317
igu_top-1200,setup_slack_ns,0.000433
igu_top-1200,synth_cells,45029
igu_top-1200,timed_endpoints,146722
igu_top-1200,wire_length_um,1.14115e+06
igu_top-eco,bench_conflict_free_elements_per_cycle,8
igu_top-eco,bench_cycles,4198
igu_top-eco,bench_measure_end_ns,2708
igu_top-eco,bench_measure_start_ns,890
igu_top-eco,bench_random_elements_per_cycle,7.39
igu_top-eco,bench_rsp_pin_wait,0
igu_top-eco,cell_area_um2,9952.73
igu_top-eco,core_area_um2,105650
igu_top-eco,die_area_um2,107313
igu_top-eco,excepted_endpoints,416
igu_top-eco,exceptions,13
igu_top-eco,hold_slack_ns,0.007037
igu_top-eco,max_delays_ns,10.909
igu_top-eco,period_ns,0.909
igu_top-eco,power_mw,304.822
igu_top-eco,setup_slack_ns,0.016805
igu_top-eco,synth_cells,32367
igu_top-eco,timed_endpoints,118651
igu_top-eco,wire_length_um,1.02045e+06
