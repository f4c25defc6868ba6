source flow/lib/flow.tcl
source flow/stages/layout.tcl

set ::clock_tree_built 1
open_stage 5_eco

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_spares

# DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final

# EXTRACTION
# The kit has one set of extraction rules, so the SPEF of every corner holds
# the same values.
read_extracted $build_dir/6_final
read_tree_constraints

# FINAL TIMING
report_stage 6_final
append_summary 6_final
report_clock_figures 6_final
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt

# SHIFT MODE
read_constraints shift
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $report_dir/6_final_shift_setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $report_dir/6_final_shift_hold.txt
set summary [open $report_dir/6_final_summary.txt a]
puts $summary [format "%-24s %.1f ps" "shift setup WNS (SS)" [worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "shift hold WNS (FF)" [worst_slack -min -corner FF]]
close $summary
