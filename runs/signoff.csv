name,figure,value
rsm_slice,bench_ops_per_cycle,6.337
rsm_slice,bench_peak_end_ns,4875.07
rsm_slice,bench_peak_start_ns,1542.07
rsm_slice,bench_pop_latency_cycles,5
rsm_slice,cell_area_um2,6649.63
rsm_slice,core_area_um2,15506.2
rsm_slice,die_area_um2,16048.8
rsm_slice,excepted_endpoints,0
rsm_slice,exceptions,4
rsm_slice,hold_slack_ns,0.003234
rsm_slice,period_ns,1.111
rsm_slice,power_mw,33.2929
rsm_slice,setup_slack_ns,0.002372
rsm_slice,synth_cells,41900
rsm_slice,timed_endpoints,30886
rsm_slice,wire_length_um,379284
