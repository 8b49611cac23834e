name,figure,value
rsm_slice,bench_ops_per_cycle,6.337
rsm_slice,bench_peak_end_ns,4875.07
rsm_slice,bench_peak_ops_per_cycle,8
rsm_slice,bench_peak_start_ns,1542.07
rsm_slice,bench_pop_latency_cycles,5
rsm_slice,bench_power_ops_per_cycle,8
rsm_slice,bench_power_peak_end_ns,6272.71
rsm_slice,bench_power_peak_start_ns,5472.79
rsm_slice,bench_power_w_beats_per_cycle,1
rsm_slice,cell_area_um2,6667.78
rsm_slice,core_area_um2,15529.4
rsm_slice,die_area_um2,16074.9
rsm_slice,excepted_endpoints,0
rsm_slice,exceptions,4
rsm_slice,hold_slack_ns,0.001593
rsm_slice,period_ns,1.111
rsm_slice,power_mw,32.6104
rsm_slice,setup_slack_ns,0.004107
rsm_slice,synth_cells,41900
rsm_slice,timed_endpoints,31036
rsm_slice,wire_length_um,380099
rsm_top,bench_ops_per_cycle,6.337
rsm_top,bench_peak_end_ns,4875.07
rsm_top,bench_peak_ops_per_cycle,8
rsm_top,bench_peak_start_ns,1542.07
rsm_top,bench_pop_latency_cycles,5
rsm_top,bench_power_ops_per_cycle,8
rsm_top,bench_power_peak_end_ns,6272.71
rsm_top,bench_power_peak_start_ns,5472.79
rsm_top,bench_power_w_beats_per_cycle,1
rsm_top,cell_area_um2,6766.16
rsm_top,core_area_um2,108647
rsm_top,die_area_um2,110298
rsm_top,excepted_endpoints,1220
rsm_top,exceptions,20
rsm_top,hold_slack_ns,0.004206
rsm_top,max_delays_ns,14.722
rsm_top,period_ns,1.111
rsm_top,power_mw,197.102
rsm_top,setup_slack_ns,0.000745
rsm_top,synth_cells,34176
rsm_top,timed_endpoints,59652
rsm_top,wire_length_um,700874
