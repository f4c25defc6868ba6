# The modes, scan, macros and port budgets of the corner turn, which both
# variants share.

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

# PORT BUDGETS
[[timing.port]]
name = ["slot_data*", "frame_start"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.282]

[[timing.port]]
name = ["mlse*"]
modes = ["func"]
output_ns = [-0.012, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["mlse*"]
modes = ["shift"]
output_ns = [-0.012, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
