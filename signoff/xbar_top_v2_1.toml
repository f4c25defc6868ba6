include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "build/v2_1/src/design.json"

# Release 2.1: the sticky swap flag STATUS[4] and ID version 0x03, made by a
# metal-only ECO on release 2.0's routed top from its spare cells. The
# partitions are release 2.0's.
[[goal]]
figure = "bench_latency_cycles"
min = 47
max = 47

[files]
synth = "build/v2_1/xbar_top/1_synth.v"
def = "build/v2_1/xbar_top/6_final.def"
gds = "build/v2_1/xbar_top/xbar_top.gds"

# Every cell keeps its master, orientation and place, fill too, and only the
# metal and vias up to M5 may change. Netlist, logic and clock tree are not
# kept, as the change adds a register and a clock sink.
[frozen]
start = "build/xbar_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.1 is a metal-only ECO on release 2.0's routed top: M6 and M7 carry the H-tree trunks and the bus's long runs and M8 and M9 the power, so their wires and the vias above M5 stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The mapping joins 26 nets, each routed again: the 11 nets made for the
# new gates and the flop's output, the 8 nets whose signals they read, the
# chain link, scan enable net and clock leaf that the flop joins, the read
# data D net that the bit-8 gate takes over, and the tie nets of the three
# clusters used. The bound is that count, with no margin.
[[goal]]
figure = "nets_rerouted"
max = 26
