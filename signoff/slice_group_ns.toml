include = ["signoff/slice_group.limits.toml", "signoff/slice_group.common.toml"]
design = "designs/slice_group.json"

[files]
synth = "build/slice_group_ns/1_synth.v"
def = "build/slice_group_ns/6_final.def"
gds = "build/slice_group_ns/6_final.gds"
