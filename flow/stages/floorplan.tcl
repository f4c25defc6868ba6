source flow/lib/flow.tcl

# NETLIST
read_kit
read_verilog $build_dir/1_synth.v
link_design $module
read_constraints func
read_settings

# OUTLINE, PINS, MACROS, TAPS AND POWER GRID
source flow/$level/floorplan.tcl

# SCAN SWAP
scan_swap

report_stage 2_floorplan
save_stage 2_floorplan
