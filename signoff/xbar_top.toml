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
