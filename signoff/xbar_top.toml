include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "design.json"

[files]
synth = "build/xbar_top/1_synth.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/xbar_top.gds"
