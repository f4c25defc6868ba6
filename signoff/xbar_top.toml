include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "design.json"

# The testbench expects D + 35 cycles with D read from the RTL's header, so a
# deeper delay line would still pass it and the limit of 50. The goal holds
# the latency at 47 cycles.
[[goal]]
figure = "bench_latency_cycles"
min = 47
max = 47

[files]
synth = "build/xbar_top/1_synth.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/xbar_top.gds"
