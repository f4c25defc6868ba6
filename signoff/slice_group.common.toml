# The modes, scan, macros and port budgets of the slice group, which both
# variants share.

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

# PORT BUDGETS
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [-0.006, 0.48]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.282]

[[timing.port]]
name = ["map_swap", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["slot_data*"]
modes = ["func"]
output_ns = [-0.024, 0.56]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.715]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["adc_data*"]
modes = ["shift"]
input_ns = [-0.006, 2.0]

[[timing.port]]
name = ["slot_data*"]
modes = ["shift"]
output_ns = [-0.024, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
