source flow/lib/flow.tcl

# VIEW
# One view a session: the LEF, or the timing view of one corner. With several
# corners loaded, every timing view would take the slow corner's clock-to-output.
set view $::env(VIEW)
set source_stage $::env(ABSTRACT_STAGE)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
if {$view ne "lef"} {
  set kit_corners [list $view]
}

read_kit
read_db $build_dir/$source_stage.odb

# PHYSICAL VIEW
# Every layer that the partition uses is blocked over its whole outline, so the
# top routes only above it. Pins and supply straps stay as they are.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  exit
}

# CONSTRAINTS
# The level's functional constraints without set_driving_cell. A driving cell
# on the clock port would be counted into every arc of the view (about 25 ps),
# and the top drives the partition's ports with its own cells anyway.
set constraints [open [constraint_file func]]
set text [read $constraints]
close $constraints
set view_sdc $abstract_dir/${level}_view.sdc
set stripped [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $stripped $line
  }
}
close $stripped
source $kit_rc_script

# PARASITICS
# The final database has its extracted SPEF. The kit has one set of
# extraction rules, so a corner without a file of its own (TT) reads the SS one.
set spef $build_dir/${source_stage}_$view.spef
if {![file exists $spef]} {
  set spef $build_dir/${source_stage}_SS.spef
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$source_stage eq "5_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# From the clock tree on, the port delays count from the tree's mean arrival,
# which the constraints find once the parasitics are in.
set after_tree [expr {[scan $source_stage %d] >= 4}]
if {$after_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$after_tree} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
write_timing_model -corner $view -library_name ${level}_$view $abstract_dir/${level}_$view.lib
