include = "signoff/xbar_top.limits.toml"
design = "design.json"

[files]
synth = "build/xbar_top/1_synth.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[macro]]
name = "slice_group"
lef = "build/slice_group/abstract/slice_group.lef"
gds = "build/slice_group/6_final.gds"
lib = { slow = "build/slice_group/abstract/slice_group_SS.lib", typical = "build/slice_group/abstract/slice_group_TT.lib", fast = "build/slice_group/abstract/slice_group_FF.lib" }

[[macro]]
name = "corner_turn"
lef = "build/corner_turn/abstract/corner_turn.lef"
gds = "build/corner_turn/6_final.gds"
lib = { slow = "build/corner_turn/abstract/corner_turn_SS.lib", typical = "build/corner_turn/abstract/corner_turn_TT.lib", fast = "build/corner_turn/abstract/corner_turn_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "reg_rst_n"]
reason = "each asynchronous reset enters through a reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
reason = "host inputs on reg_clk are sampled by reg_clk registers only"

# SCAN PORT BUDGETS
# In functional mode the scan outputs still show the last flop of each chain,
# so they keep half a period each way.
[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
