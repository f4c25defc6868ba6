source flow/lib/flow.tcl
source flow/stages/layout.tcl

open_stage 3_place
set layers $min_routing_layer-$max_routing_layer
set_routing_layers -signal $layers -clock $layers

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um, well above the layers that the
# tree is routed on (19 ohm/um on M5), which would inflate the insertion delay.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# LEVEL CLOCK CELLS
if {[level_script clock.tcl] ne ""} {
  source [level_script clock.tcl]
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]

# COMMON INSERTION
# Every partition's registers are to see the clock the same time after its
# pin, so that the top's matched branches give matched arrivals. A tree that
# comes out short gets root buffers at the clock pin until the next one would
# overshoot the target by more than it gains.
set ::clock_tree_built 1
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_pin [[$block findBTerm adc_clk] getBBox]
set clock_pin_location [list [expr {[$clock_pin xMin] / 1000.0}] [expr {[$clock_pin yMin] / 1000.0}]]
set insertion [mean_clock_arrival adc_clk SS]
set root_buffers 0
while {$insertion < $clock_insertion_target} {
  set root_net [[$block findBTerm adc_clk] getNet]
  set root [insert_buffer -buffer_cell $clock_root_buffer -net [$root_net getName] -buffer_name clock_root_pad \
              -net_name clock_root_pad -location $clock_pin_location]
  estimate_parasitics -placement
  set padded [mean_clock_arrival adc_clk SS]
  if {$padded - $clock_insertion_target > $clock_insertion_target - $insertion} {
    set inst [$block findInst [get_full_name $root]]
    set pad_net [[$inst findITerm Y] getNet]
    foreach iterm [$pad_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $pad_net
    estimate_parasitics -placement
    break
  }
  set insertion $padded
  incr root_buffers
}
puts [format "insertion at SS %.1f ps after %d root buffers" [mean_clock_arrival adc_clk SS] $root_buffers]

# PORT BUDGETS ON THE TREE
read_tree_constraints
report_clock_figures 4_cts_tree

# SCAN ENABLE TREE
repair_design -case_ports

# SETUP, THEN HOLD AT FF
# The kit's bar on the xp cells also takes its delay cells. Hold repair gets
# them back, because each gives about twice the delay of a BUFx2 for its area
# and has only two pins.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
if {[level_script hold.tcl] ne ""} {
  source [level_script hold.tcl]
  unset_dont_use $hold_pad_cells
  pad_hold_at_loads $hold_pad_margin $hold_pad_cells $hold_pad_setup_reserve {estimate_parasitics -placement}
  set_dont_use $hold_pad_cells
}
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_stage 4_cts
append_summary 4_cts
report_clock_figures 4_cts
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/4_cts_hold.txt
check_spares
save_stage 4_cts
