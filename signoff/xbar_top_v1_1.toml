include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "build/v1_1/src/design.json"

[files]
synth = "build/v1_1/xbar_top/1_synth.v"
def = "build/v1_1/xbar_top/6_final.def"
gds = "build/v1_1/xbar_top/xbar_top.gds"
