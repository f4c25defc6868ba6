include = "signoff/slice_group.limits.toml"
design = "designs/slice_group.json"

[files]
synth = "build/slice_group/1_synth.v"
def = "build/slice_group/6_final.def"
gds = "build/slice_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_group_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
