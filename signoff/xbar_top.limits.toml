kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 1.5                  # top grid's share of 2.5% per rail; partitions carry 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "TT"
workload = "+test=workload +seed=1"     # the sustained workload over its whole run, as in release 2.0

[timing]
max_delay_ns = 0.8888              # crossings and asynchronous inputs: one adc_clk period

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 0.8888                # 1.125 GHz, rounded down
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["adc_group*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["mlse*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 50                           # 38 + D at the frozen delay-line depth D = 12

[[goal]]
figure = "die_area_um2"
max = 36727                        # outline at RTL freeze, from the partitions' utilization

[[goal]]
figure = "power_mw"
max = 149.3                      # whole block at TT: standard cells 10% below release 2.0's 63.37 mW, macros as locked
