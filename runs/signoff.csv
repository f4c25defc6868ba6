name,figure,value
corner_turn,bench_latency_cycles,47
corner_turn,bench_samples_per_cycle,100
corner_turn,cell_area_um2,2012.75
corner_turn,core_area_um2,8919.37
corner_turn,die_area_um2,9526.72
corner_turn,excepted_endpoints,0
corner_turn,exceptions,2
corner_turn,hold_slack_ns,0.009042
corner_turn,period_ns,0.941
corner_turn,power_mw,103.467
corner_turn,setup_slack_ns,0.027773
corner_turn,synth_cells,8833
corner_turn,timed_endpoints,15308
corner_turn,wire_length_um,148301
slice_group,bench_latency_cycles,47
slice_group,bench_samples_per_cycle,100
slice_group,cell_area_um2,3135.87
slice_group,core_area_um2,5453.97
slice_group,die_area_um2,5780.85
slice_group,excepted_endpoints,0
slice_group,exceptions,2
slice_group,hold_slack_ns,0.004164
slice_group,period_ns,0.941
slice_group,power_mw,9.81222
slice_group,setup_slack_ns,0.04031
slice_group,synth_cells,14118
slice_group,timed_endpoints,20276
slice_group,wire_length_um,104414
xbar_top,bench_latency_cycles,47
xbar_top,bench_samples_per_cycle,100
xbar_top,cell_area_um2,635.323
xbar_top,core_area_um2,35876.9
xbar_top,die_area_um2,36726.8
xbar_top,excepted_endpoints,228
xbar_top,exceptions,18
xbar_top,hold_slack_ns,0.010516
xbar_top,max_delays_ns,0.941
xbar_top,period_ns,0.941
xbar_top,power_mw,147.392
xbar_top,setup_slack_ns,0.065799
xbar_top,synth_cells,2032
xbar_top,timed_endpoints,8202
xbar_top,wire_length_um,101185
