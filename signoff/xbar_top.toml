include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "design.json"

[files]
synth = "build/xbar_top/1_synth.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/xbar_top.gds"

# PARTITIONS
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
