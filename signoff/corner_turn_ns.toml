include = ["signoff/corner_turn.limits.toml", "signoff/corner_turn.common.toml"]
design = "designs/corner_turn.json"

[files]
synth = "build/corner_turn_ns/1_synth.v"
def = "build/corner_turn_ns/6_final.def"
gds = "build/corner_turn_ns/6_final.gds"
