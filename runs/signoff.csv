name,figure,value
igu_slice,bench_conflict_free_elements_per_cycle,8
igu_slice,bench_cycles,4198
igu_slice,bench_measure_end_ns,2708
igu_slice,bench_measure_start_ns,890
igu_slice,bench_random_elements_per_cycle,7.39
igu_slice,cell_area_um2,2966.97
igu_slice,core_area_um2,7185.02
igu_slice,die_area_um2,7579.27
igu_slice,excepted_endpoints,0
igu_slice,exceptions,3
igu_slice,hold_slack_ns,0.012043
igu_slice,period_ns,0.909
igu_slice,power_mw,33.3817
igu_slice,setup_slack_ns,0.030706
igu_slice,synth_cells,14884
igu_slice,timed_endpoints,41401
igu_slice,wire_length_um,127061
