source flow/lib/kit.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set level $::env(LEVEL)
# A variant's level (slice_group_ns) builds the module of the level without
# its suffix, and reads the partitions of its own variant.
set module [expr {[info exists ::env(MODULE)] ? $::env(MODULE) : $level}]
set variant_suffix [string range $level [string length $module] end]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
proc read_kit {} {
  global kit_tech_lef kit_cell_lefs kit_corners
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $::env(MACROS) {
    read_lef [kit_macro_lef $macro]
  }
  foreach partition [level_partitions] {
    read_lef [partition_view $partition lef]
  }
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach partition [level_partitions] {
      read_liberty -corner $corner [partition_view $partition $corner]
    }
  }
}

# PARTITION VIEWS
proc level_partitions {} {
  if {[info exists ::env(PARTITIONS)]} {
    return $::env(PARTITIONS)
  }
  return {}
}

proc partition_view {partition view} {
  global build_dir variant_suffix
  set name $partition$variant_suffix
  set directory [file dirname $build_dir]/$name/abstract
  if {$view eq "lef"} {
    return $directory/$name.lef
  }
  return $directory/${name}_$view.lib
}

# Constraints, wire values and cell bars of one mode
proc read_constraints {mode} {
  global kit_rc_script kit_dont_use
  read_sdc [constraint_file $mode]
  source $kit_rc_script
  set_dont_use $kit_dont_use
}

# A variant without constraints of its own reads its module's.
proc constraint_file {mode} {
  global level module
  if {[file exists constraints/${level}_${mode}.sdc]} {
    return constraints/${level}_${mode}.sdc
  }
  return constraints/${module}_${mode}.sdc
}

# A level's own script of a step, or its module's, or an empty string
proc level_script {name} {
  global level module
  foreach folder [list $level $module] {
    if {[file exists flow/$folder/$name]} {
      return flow/$folder/$name
    }
  }
  return ""
}

proc read_settings {} {
  global level
  uplevel #0 source flow/$level/setup.tcl
}

# Reads the database of an earlier stage with libraries, constraints and settings.
proc open_stage {stage} {
  global build_dir
  read_kit
  read_db $build_dir/$stage.odb
  read_constraints func
  read_settings
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# OUTLINES OF OTHER LEVELS
# Die width and height in um, from another level's floorplan DEF in the same build.
proc level_die_size {other} {
  global build_dir
  set file [open [file dirname $build_dir]/$other/2_floorplan.def]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  return [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
}

# CELL QUERIES
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / 1e6}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / 1e6}]
}

# OUTLINE
# Core from the cell area that placement will hold (the netlist after the scan
# swap and any macros) at the level's utilization and width-to-height ratio,
# in whole sites and an even number of rows.
proc make_outline {} {
  global kit_site kit_site_width kit_row_height core_utilization core_aspect core_margin
  set cells [expr {[std_cell_area] + [scan_swap_growth]}]
  set needed [expr {($cells + [macro_area]) / $core_utilization}]
  set height [expr {sqrt($needed / $core_aspect)}]
  set rows [expr {2 * int(ceil($height / $kit_row_height / 2.0))}]
  set height [expr {$rows * $kit_row_height}]
  set sites [expr {int(ceil($needed / $height / $kit_site_width))}]

  # A level whose outline is held keeps it, as long as the cells fill it to no
  # more than one point over the utilization. A smaller netlist leaves it
  # emptier, as release 3.0's does.
  if {[info exists ::core_size]} {
    lassign $::core_size sites rows
    set height [expr {$rows * $kit_row_height}]
    set held [expr {($cells + [macro_area]) / ($sites * $kit_site_width * $height)}]
    if {$held - $core_utilization > 0.01} {
      error [format "the held outline of %d sites and %d rows is %.1f %% full, over %.1f %%" \
               $sites $rows [expr {100 * $held}] [expr {100 * $core_utilization}]]
    }
    puts [format "outline: held, %.1f %% full at floorplan" [expr {100 * $held}]]
  }
  set width [expr {$sites * $kit_site_width}]
  set margin_x [expr {round($core_margin / $kit_site_width) * $kit_site_width}]
  set margin_y [expr {round($core_margin / $kit_row_height) * $kit_row_height}]
  set die_width [expr {$width + 2 * $margin_x}]
  set die_height [expr {$height + 2 * $margin_y}]
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  puts [format "outline: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
          $cells $width $height $rows $die_width $die_height]
}

# PINS
# Spreads ports evenly along one edge of the die, in the order given, between
# two fractions of the edge counted from its start: the north end of the west
# and east edges, the west end of the north and south edges.
proc place_ports_along {edge ports layer {from 0.0} {to 1.0}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set llx [expr {[$die xMin] / double($dbu)}]
  set lly [expr {[$die yMin] / double($dbu)}]
  set urx [expr {[$die xMax] / double($dbu)}]
  set ury [expr {[$die yMax] / double($dbu)}]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
    switch $edge {
      west  { set location [list $llx [expr {$ury - $share * ($ury - $lly)}]] }
      east  { set location [list $urx [expr {$ury - $share * ($ury - $lly)}]] }
      north { set location [list [expr {$llx + $share * ($urx - $llx)}] $ury] }
      south { set location [list [expr {$llx + $share * ($urx - $llx)}] $lly] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bit names of a bus port, lowest bit first
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name\[*\]] {
    set bit [get_name $port]
    regexp {\[(\d+)\]$} $bit -> index
    lappend bits [list $index $bit]
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# CHECKS
# Unclocked registers, ports without delays, unconstrained endpoints and loops
# stop the flow. The spare flip-flops have their clock tied low and are left
# out by name.
proc check_constraints {} {
  with_output_to_variable findings { check_setup -verbose }
  set findings [without_spares $findings]
  if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints leave gaps"
  }
}

# REPORTS
proc vt_counts {} {
  array set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    }
  }
  return [array get count]
}

proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set taps 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    } elseif {![is_physical_only $master]} {
      incr cells
    }
  }
  array set vt [vt_counts]
  set logic [expr {$vt(L) + $vt(R) + $vt(SL)}]

  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [format "%-24s %d" "cells" $cells]
  puts $summary [format "%-24s %.1f um2" "cell area" [std_cell_area]]
  puts $summary [format "%-24s %.1f um2" "macro area" [macro_area]]
  puts $summary [format "%-24s %.1f um2" "core area" $core_area]
  puts $summary [format "%-24s %.1f %%" "utilization" \
                   [expr {100.0 * ([std_cell_area] + [macro_area] + $taps) / $core_area}]]
  puts $summary [format "%-24s LVT %d, RVT %d, SLVT %d (%.1f %% SLVT)" "thresholds" \
                   $vt(L) $vt(R) $vt(SL) [expr {100.0 * $vt(SL) / max(1, $logic)}]]
  puts $summary [format "%-24s %.1f ps" "setup WNS (SS)" [worst_slack -max -corner SS]]
  puts $summary [format "%-24s %.1f ps" "setup TNS (SS)" [total_negative_slack -max -corner SS]]
  close $summary

  report_timing_histogram -bin_size 25 > $report_dir/${stage}_histogram.txt
  report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${stage}_setup.txt
  report_checks -path_delay max -corner SS -from [all_registers] -to [all_registers] -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_internal.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
