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
macro_mw = { fakeregfile_64x64 = 1.5 }   # estimate for each macro, as the specification assumes

[[goal]]
figure = "die_area_um2"
max = 9527                       # outline at RTL freeze, from 50% utilization
