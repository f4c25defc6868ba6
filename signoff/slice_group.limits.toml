kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0                  # partition's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
