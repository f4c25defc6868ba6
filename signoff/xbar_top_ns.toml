include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.common.toml"]
design = "design.json"

[files]
synth = "build/xbar_top_ns/1_synth.v"
def = "build/xbar_top_ns/6_final.def"
gds = "build/xbar_top_ns/xbar_top_ns.gds"

# PARTITIONS
# Sign-off binds each partition to its RTL module, so the north-south
# partitions, signed off under the RTL's names, are named by their own runs.
[[macro]]
name = "slice_group"
lef = "build/slice_group_ns/abstract/slice_group_ns.lef"
gds = "build/slice_group_ns/6_final.gds"
report = "build/signoff/slice_group_ns/report.json"
lib = { slow = "build/slice_group_ns/abstract/slice_group_ns_SS.lib", typical = "build/slice_group_ns/abstract/slice_group_ns_TT.lib", fast = "build/slice_group_ns/abstract/slice_group_ns_FF.lib" }

[[macro]]
name = "corner_turn"
lef = "build/corner_turn_ns/abstract/corner_turn_ns.lef"
gds = "build/corner_turn_ns/6_final.gds"
report = "build/signoff/corner_turn_ns/report.json"
lib = { slow = "build/corner_turn_ns/abstract/corner_turn_ns_SS.lib", typical = "build/corner_turn_ns/abstract/corner_turn_ns_TT.lib", fast = "build/corner_turn_ns/abstract/corner_turn_ns_FF.lib" }
