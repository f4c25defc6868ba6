include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "build/v1_1/src/design.json"

[files]
synth = "build/v1_1/xbar_top/1_synth.v"
def = "build/v1_1/xbar_top/6_final.def"
gds = "build/v1_1/xbar_top/xbar_top.gds"

[frozen]
start = "build/xbar_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_3598_", "_3600_", "_3601_", "_3646_", "_3647_"]
reason = "release 1.1 changes the next-state logic of three registers of the register block on release 1.0's routed top, and the five gates excepted fed only the old logic of those registers, so they are removed as dead"

# ECO TARGETS
# The patch's own estimate: the gates of the three registers' cones in the
# patched netlist, and three times the 62 nets on those gates, because the
# detailed router also rips up and reroutes neighbouring nets where it works.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 41

[[goal]]
figure = "nets_rerouted"
max = 186
