name,figure,value
corner_turn,bench_latency_cycles,47
corner_turn,bench_samples_per_cycle,100
corner_turn,cell_area_um2,1905.08
corner_turn,cell_power_mw,15.3501
corner_turn,core_area_um2,8919.37
corner_turn,die_area_um2,9526.72
corner_turn,excepted_endpoints,0
corner_turn,exceptions,2
corner_turn,hold_slack_ns,0.00779
corner_turn,period_ns,0.8888
corner_turn,power_mw,107.704
corner_turn,setup_slack_ns,0.028039
corner_turn,synth_cells,8187
corner_turn,timed_endpoints,15308
corner_turn,wire_length_um,148785
corner_turn_ns,bench_latency_cycles,47
corner_turn_ns,bench_samples_per_cycle,100
corner_turn_ns,cell_area_um2,1893.24
corner_turn_ns,cell_power_mw,14.6053
corner_turn_ns,core_area_um2,8987.91
corner_turn_ns,die_area_um2,9512.79
corner_turn_ns,excepted_endpoints,0
corner_turn_ns,exceptions,2
corner_turn_ns,hold_slack_ns,0.011005
corner_turn_ns,period_ns,0.8888
corner_turn_ns,power_mw,106.926
corner_turn_ns,setup_slack_ns,0.026656
corner_turn_ns,synth_cells,8187
corner_turn_ns,timed_endpoints,15308
corner_turn_ns,wire_length_um,123359
slice_group,bench_latency_cycles,47
slice_group,bench_samples_per_cycle,100
slice_group,cell_area_um2,3024.69
slice_group,cell_power_mw,7.23148
slice_group,core_area_um2,5453.97
slice_group,die_area_um2,5780.85
slice_group,excepted_endpoints,0
slice_group,exceptions,2
slice_group,hold_slack_ns,0.009053
slice_group,period_ns,0.8888
slice_group,power_mw,7.23148
slice_group,setup_slack_ns,0.011929
slice_group,synth_cells,15526
slice_group,timed_endpoints,20492
slice_group,wire_length_um,105124
slice_group_ns,bench_latency_cycles,47
slice_group_ns,bench_samples_per_cycle,100
slice_group_ns,cell_area_um2,3039.94
slice_group_ns,cell_power_mw,7.4449
slice_group_ns,core_area_um2,5416.06
slice_group_ns,die_area_um2,5761.43
slice_group_ns,excepted_endpoints,0
slice_group_ns,exceptions,2
slice_group_ns,hold_slack_ns,0.008143
slice_group_ns,period_ns,0.8888
slice_group_ns,power_mw,7.4449
slice_group_ns,setup_slack_ns,0.017138
slice_group_ns,synth_cells,15526
slice_group_ns,timed_endpoints,20492
slice_group_ns,wire_length_um,110458
xbar_top,bench_latency_cycles,47
xbar_top,bench_samples_per_cycle,100
xbar_top,cell_area_um2,629.331
xbar_top,core_area_um2,35876.9
xbar_top,die_area_um2,36726.8
xbar_top,excepted_endpoints,228
xbar_top,exceptions,18
xbar_top,hold_slack_ns,0.011672
xbar_top,max_delays_ns,0.8888
xbar_top,period_ns,0.8888
xbar_top,power_mw,141.866
xbar_top,setup_slack_ns,0.046938
xbar_top,synth_cells,2027
xbar_top,timed_endpoints,8206
xbar_top,wire_length_um,104622
xbar_top_ns,bench_latency_cycles,47
xbar_top_ns,bench_samples_per_cycle,100
xbar_top_ns,cell_area_um2,621.808
xbar_top_ns,core_area_um2,35655.4
xbar_top_ns,die_area_um2,36476.5
xbar_top_ns,excepted_endpoints,228
xbar_top_ns,exceptions,18
xbar_top_ns,hold_slack_ns,0.012067
xbar_top_ns,max_delays_ns,0.8888
xbar_top_ns,period_ns,0.8888
xbar_top_ns,power_mw,141.75
xbar_top_ns,setup_slack_ns,0.056263
xbar_top_ns,synth_cells,2027
xbar_top_ns,timed_endpoints,8206
xbar_top_ns,wire_length_um,112626
xbar_top_v2_1,bench_latency_cycles,47
xbar_top_v2_1,bench_samples_per_cycle,100
xbar_top_v2_1,cell_area_um2,658.943
xbar_top_v2_1,core_area_um2,35876.9
xbar_top_v2_1,die_area_um2,36726.8
xbar_top_v2_1,excepted_endpoints,228
xbar_top_v2_1,exceptions,18
xbar_top_v2_1,hold_slack_ns,0.014537
xbar_top_v2_1,max_delays_ns,0.8888
xbar_top_v2_1,period_ns,0.8888
xbar_top_v2_1,power_mw,155.676
xbar_top_v2_1,setup_slack_ns,0.048451
xbar_top_v2_1,synth_cells,2040
xbar_top_v2_1,timed_endpoints,8204
xbar_top_v2_1,wire_length_um,102846
