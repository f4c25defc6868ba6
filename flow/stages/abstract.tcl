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
set constraints [open constraints/${level}_func.sdc]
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
read_sdc $view_sdc
source $kit_rc_script

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -corner $view -library_name ${level}_$view $abstract_dir/${level}_$view.lib
