kind = "block"
kit = "asap7"
cells = 38000                      # twice the estimate of 19,000

[limits]
ir_drop_pct = 1.0                  # partition's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 0.8888                # 1.125 GHz, rounded down
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[power]
mode = "func"
corner = "TT"
workload = "+test=workload +seed=1"     # the sustained workload over its whole run, as in release 2.0
macro_mw = { fakeregfile_64x64 = 1.5 }   # estimate for each macro, as the specification assumes

[[goal]]
figure = "die_area_um2"
max = 9527                       # outline at RTL freeze, from 50% utilization

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.45                      # standard cells at TT, 5.2% below release 2.0's 16.29 mW
