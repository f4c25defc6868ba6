include = "signoff/corner_turn.limits.toml"
design = "designs/corner_turn.json"

[files]
synth = "build/corner_turn/1_synth.v"
def = "build/corner_turn/6_final.def"
gds = "build/corner_turn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corner_turn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corner_turn_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]
