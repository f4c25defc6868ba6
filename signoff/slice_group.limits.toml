kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0                  # partition's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
mode = "func"
corner = "TT"
workload = "+test=workload +seed=1"     # the sustained workload over its whole run, as in release 2.0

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

[[goal]]
figure = "die_area_um2"
max = 5781                       # outline at RTL freeze, from 52% utilization

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.85                       # standard cells at TT, 15% below release 2.0's 10.41 mW
