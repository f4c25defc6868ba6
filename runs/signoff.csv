name,figure,value
slice_group,bench_latency_cycles,47
slice_group,bench_samples_per_cycle,100
slice_group,cell_area_um2,3144.34
slice_group,core_area_um2,5453.97
slice_group,die_area_um2,5780.85
slice_group,excepted_endpoints,0
slice_group,exceptions,2
slice_group,hold_slack_ns,0.005512
slice_group,period_ns,0.941
slice_group,power_mw,9.88191
slice_group,setup_slack_ns,0.05798
slice_group,synth_cells,14118
slice_group,timed_endpoints,20276
slice_group,wire_length_um,105258
