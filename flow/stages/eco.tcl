source flow/lib/flow.tcl
source flow/stages/layout.tcl

# POST-ROUTE ECO
# Reads the routed database with its extracted parasitics, as sign-off times
# it, and repairs what is still violated there: setup at SS, hold at FF, and
# slew, capacitance and fanout. Only cells that the repair adds or resizes move,
# only the nets on their pins are routed again, and the result is saved as its
# own database. With nothing violated the routed database is saved unchanged.
set ::clock_tree_built 1
open_stage 5_route
limit_repairs
read_extracted $build_dir/5_eco_before
read_tree_constraints

# A level's own ECO file adds the targets that only the assembled block shows.
proc read_eco_targets {} {
  if {[level_script eco.tcl] ne ""} {
    uplevel #0 source [level_script eco.tcl]
  }
}
read_eco_targets

# Hold counts as violated under the route stage's margin, which flat timing
# across the partitions needs.
proc violations {} {
  global route_hold_margin
  return [dict create \
    setup [llength [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 100000]] \
    hold [llength [find_timing_paths -path_delay min -corner FF -slack_max $route_hold_margin -group_path_count 100000]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

proc eco_line {label text} {
  global report_dir
  set line [format "%-24s %s" $label $text]
  puts "eco: $line"
  set file [open $report_dir/5_eco_summary.txt a]
  puts $file $line
  close $file
}

file delete $report_dir/5_eco_summary.txt $report_dir/5_eco_changes.txt
set before [violations]
eco_line "before" [format "setup WNS %.1f ps, hold WNS %.1f ps, violations %s" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF] $before]

set count 0
dict for {kind number} $before { incr count $number }

if {$count == 0} {
  eco_line "changes" "none: nothing is violated on the routed database"
} else {
  set old [masters]
  use_extraction_rules
  global_route -start_incremental

  # Only the kinds that are violated are repaired. A hold pass to the route
  # stage's margin on a block with one setup miss added 300 hold cells and
  # made that miss worse.
  if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
  }
  if {[dict get $before setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $before hold] > 0} {
    # Hold cells on a chain input with little setup to spare took it all
    # once the routes were extracted, so they keep 10 ps of setup.
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin 10
    set_dont_use $hold_cells
  }

  # Added or resized cells are placed legally with every other cell held.
  set new [masters]
  set touched {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [dict get $old $name] ne [dict get $new $name]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The wires of every net on a touched cell are routed again.
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}[tool_options global_route]
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer {*}[tool_options detailed_route]

  set added 0
  set resized 0
  foreach inst $touched {
    if {[dict exists $old [$inst getName]]} { incr resized } else { incr added }
  }
  set removed 0
  dict for {name master} $old {
    if {![dict exists $new $name]} { incr removed }
  }
  eco_line "changes" "$added cells added, $resized resized, $removed removed, [dict size $nets] nets routed again"
  set file [open $report_dir/5_eco_changes.txt w]
  foreach inst $touched {
    set name [$inst getName]
    set was [expr {[dict exists $old $name] ? [dict get $old $name] : "new"}]
    puts $file "$name $was -> [[$inst getMaster] getName]"
  }
  close $file

  # Timing on the new wires, extracted as the final stage will.
  read_extracted $build_dir/5_eco_after
  read_tree_constraints
  read_eco_targets
  eco_line "after" [format "setup WNS %.1f ps, hold WNS %.1f ps, violations %s" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF] [violations]]
}

# THRESHOLD SWAP
# After the repairs, on the extracted routes, for a level whose hold repair
# would pad more behind the slower cells than the swap saves.
if {$threshold_stage eq "eco"} {
  source flow/lib/threshold.tcl
  set hold_limit [expr {min($threshold_hold_limit, [worst_slack -min -corner FF])}]
  set swapped [raise_thresholds $threshold_ignored_ports $threshold_kept_registers $threshold_setup_limit $hold_limit $threshold_steps]
  write_threshold_list $swapped $report_dir/5_eco_thresholds.txt
  eco_line "threshold swap" [format "%d cells to RVT, setup WNS %.1f ps, hold WNS %.1f ps" \
    [dict size $swapped] [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
}

check_constraints
check_spares
save_stage 5_eco
