include = ["signoff/slice_group.limits.toml", "signoff/slice_group.common.toml"]
design = "designs/slice_group.json"

[files]
synth = "build/slice_group/1_synth.v"
def = "build/slice_group/6_final.def"
gds = "build/slice_group/6_final.gds"
