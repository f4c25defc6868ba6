source flow/lib/kit.tcl

set top $::env(TOP)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first, so it sets the units and gives the flip-flops; macros come last.
read_liberty -dont_use $kit_synth_dont_use [kit_libs SS]
foreach macro $::env(MACROS) {
  read_liberty [kit_macro_lib $macro]
}
read_lef $kit_tech_lef
read_lef $kit_cell_lefs
foreach macro $::env(MACROS) {
  read_lef [kit_macro_lef $macro]
}

# SOURCES
set rtl_options [list -top $top -include $::env(RTL_DIR)]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off RTL check and the scan swap see every register of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $kit_tie_low -high $kit_tie_high

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $out/1_synth_stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $out/1_synth_registers.txt
write_netlist $out/1_synth.v
