source flow/lib/flow.tcl
source flow/stages/layout.tcl
source eco/cone.tcl

# RELEASE 1.0 TOP
set ::clock_tree_built 1
read_kit
read_db $::env(START_DB)
read_constraints func
read_settings
set block [ord::get_db_block]

# Fill comes out now and goes back in the final stage.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
use_extraction_rules
global_route -start_incremental

# NEW LOGIC
# The patch changes the next state of three registers: the sticky flag of
# STATUS[3], which a write to a read-only register now sets, and the two bits
# of ID's version that differ between 0x01 and 0x02. The equivalence proof of
# the final netlist against the patched RTL shows that the list is complete.
set registers {
  u_registers.sticky[3]$_SDFF_PP0_
  u_registers.read_data[8]$_DFF_P_
  u_registers.read_data[9]$_DFF_P_
}
set netlist [read_netlist $::env(ECO_NETLIST)]
set copy [copy_cones $netlist $registers eco_1_1_]
set added [dict get $copy instances]
set removed [sweep_dead [dict get $copy old]]

# PLACEMENT
# Each new cell starts at the mean place of the cells it drives, found from
# the registers backwards, and is then legalized into free sites with every
# other cell held.
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [$other isPlaced]} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Only the nets on the new cells and the registers' D pins are routed again.
set nets [dict create]
foreach inst $added {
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
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer {*}[tool_options detailed_route]

# REPORT
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "%-24s %d" "registers changed" [llength $registers]]
puts $summary [format "%-24s %d" "cells added" [llength $added]]
puts $summary [format "%-24s %d" "cells removed" [llength $removed]]
puts $summary [format "%-24s %d" "cells resized" $resized]
puts $summary [format "%-24s %d" "cells moved" $moved]
puts $summary [format "%-24s %d" "nets routed again" [dict size $nets]]
close $summary
set changes [open $report_dir/eco_changes.txt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed {
  puts $changes "removed $name [lindex [dict get $start $name] 0]"
}
close $changes

# TIMING
read_extracted $build_dir/eco_after
read_tree_constraints
set timing [open $report_dir/eco_summary.txt a]
puts $timing [format "%-24s %.1f ps" "setup WNS (SS)" [worst_slack -max -corner SS]]
puts $timing [format "%-24s %.1f ps" "hold WNS (FF)" [worst_slack -min -corner FF]]
close $timing
file delete $report_dir/eco_setup.txt $report_dir/eco_hold.txt
foreach register $registers {
  set net [[[$block findInst $register] findITerm D] getNet]
  report_checks -path_delay max -corner SS -through [get_nets [$net getName]] -digits 1 >> $report_dir/eco_setup.txt
  report_checks -path_delay min -corner FF -through [get_nets [$net getName]] -digits 1 >> $report_dir/eco_hold.txt
}

check_constraints
save_stage 5_eco
