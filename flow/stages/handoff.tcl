source flow/lib/flow.tcl
source flow/stages/layout.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/reports

# CONSTRAINTS
# The project's SDC finds its reference register when it is read. The chip
# gets each mode written out by the timer on the final layout, with the
# reference pins and every value resolved, and no file of ours to source.
# One mode a session, so that nothing of the other mode stays behind.
set view $::env(VIEW)
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_kit
  read_db $build_dir/6_final.odb
  foreach corner $kit_corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
  }
  read_constraints $view
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_dir/${module}_$view.sdc
  puts "hand-off: constraints of $view"
  exit
}

# CLOCK INSERTION
# The mean rising-edge arrival at the registers and at the partition and macro
# clock pins, at one corner a session. A corner without SPEF of its own (TT)
# reads the SS one, since the kit has one set of extraction rules.
if {[regexp {^clock_(SS|TT|FF)$} $view -> corner]} {
  set kit_corners [list $corner]
  set ::clock_tree_built 1
  read_kit
  read_db $build_dir/6_final.odb
  set spef $build_dir/6_final_$corner.spef
  if {![file exists $spef]} {
    set spef $build_dir/6_final_SS.spef
  }
  read_spef $spef
  read_constraints func
  set_propagated_clock [all_clocks]
  set file [open $handoff_dir/reports/${module}_clock_$corner.txt w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $file "$name at $corner"
    puts $file [spread_line "  registers" [clock_arrivals $name $corner [register_clock_pins $name]]]
    puts $file [spread_line "  macro clock pins" [clock_arrivals $name $corner [macro_clock_pins]]]
  }
  close $file
  puts "hand-off: clock insertion of $level at $corner"
  exit
}

# ABSTRACT
# The chip routes over the block only on M8 and M9, between the supply
# straps, which stand in the LEF as pins. The blockages therefore cover M1 to
# M7 only.
set blocked {M1 M2 M3 M4 M5 M6 M7}
set source [open $build_dir/abstract/$level.lef]
set target [open $handoff_dir/$module.lef w]
set in_obs 0
set keep 1
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $blocked}]
  }
  if {$keep || ($in_obs && [regexp {^\s*END\s*$} $line])} {
    puts $target $line
  }
}
close $source
close $target
puts "hand-off: abstract with blockages on $blocked"
