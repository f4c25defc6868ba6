# A routed database with hold misses, for a trial of the post-route ECO stage:
# the hold cells and every cell on the worst hold paths are swapped to SLVT,
# whose footprints equal the other flavours', so the routes stay legal and only
# timing changes. Reads LEVEL, BUILD_DIR and MACROS as a stage does and writes
# BUILD_DIR/5_route.odb over the copy there.
source flow/lib/flow.tcl
source flow/stages/layout.tcl
set ::clock_tree_built 1
open_stage 5_route
estimate_parasitics -global_routing
read_tree_constraints

proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} { return 0 }
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} { return 0 }
  $inst swapMaster $fast
  return 1
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr swapped [to_slvt $inst]
  }
}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      incr swapped [to_slvt $inst]
    }
  }
}
puts "eco trial: $swapped cells swapped to SLVT"
write_db $build_dir/5_route.odb
