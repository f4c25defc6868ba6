source flow/lib/flow.tcl
source flow/stages/layout.tcl

# SPLICED LAYOUT
# The DEF keeps no dont_touch, so the spares and their tie nets get it back.
set ::clock_tree_built 1
read_kit
read_def $build_dir/5_eco_spliced.def
read_constraints func
read_settings
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_spare $name] && ![string match *_flop $name]} {
    $inst setDoNotTouch 1
    set tie [$block findNet [spare_cluster $name]_low]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 1
    }
  }
}
check_placement -verbose
check_spares

# TIMING
read_extracted $build_dir/eco_after
read_tree_constraints
set summary [open $report_dir/eco_summary.txt a]
puts $summary [format "%-24s %.1f ps" "setup WNS (SS)" [worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "hold WNS (FF)" [worst_slack -min -corner FF]]
close $summary
file delete $report_dir/eco_setup.txt $report_dir/eco_hold.txt
foreach net {swap_made_d read_value4_term read_value8} {
  report_checks -path_delay max -corner SS -through [get_nets $net] -digits 1 >> $report_dir/eco_setup.txt
  report_checks -path_delay min -corner FF -through [get_nets $net] -digits 1 >> $report_dir/eco_hold.txt
}

save_stage 5_eco
