# THRESHOLD SWAP
# LVT and SLVT cells with slack go to their RVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes. An RVT flip-flop
# leaks about a seventh of an LVT one at SS. Registers on a port path keep
# their threshold, because the budgets and the top's timing rest on their
# clock-to-output and hold. The clock network, spare cells, ties, registers
# with an asynchronous reset and the synchronizers keep theirs too, the last
# so that their settling time stays as analyzed.

# Instances that a port's data reaches directly, or that launch a port's data
proc port_registers {ignored_ports} {
  set names [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $ignored_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} { dict set names [get_full_name $inst] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} { dict set names [get_full_name $inst] 1 }
    }
  }
  return $names
}

proc rvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem]} {
    return ""
  }
  return ${stem}R
}

proc threshold_candidates {ignored_ports kept} {
  set ports [port_registers $ignored_ports]
  set candidates {}
  set kept_port 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] || [is_physical_only $master]} continue
    if {[rvt_twin [$master getName]] eq ""} continue
    if {[string match ICG* [$master getName]] || [string match TIE* [$master getName]]} continue
    if {[regexp {^(clkbuf|clkload|clock_|spare_)} $name] || [regexp {_clock_leaf$} $name]} continue
    if {[$inst isDoNotTouch]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    if {[$master isSequential] && [dict exists $ports $name]} {
      incr kept_port
      continue
    }
    if {[string match DFFASR* [$master getName]] || [lsearch -glob $kept $name] >= 0} continue
    lappend candidates $inst
  }
  puts "threshold swap: [llength $candidates] candidates, $kept_port port registers kept"
  return $candidates
}

proc instance_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swapped cells on the paths that end below the limits go back, until no swap
# is left on them. Without a hold limit, hold is left to the repair that
# follows.
proc restore_below_limits {swapped_name setup_limit hold_limit} {
  upvar $swapped_name swapped
  set restored 0

  # The search bounds sit 0.05 ps under the limits, since a limit can be the
  # worst slack itself.
  while {1} {
    set paths [find_timing_paths -path_delay max -corner SS -slack_max [expr {$setup_limit - 0.05}] \
                 -group_path_count 2000 -endpoint_path_count 1]
    if {$hold_limit ne ""} {
      lappend paths {*}[find_timing_paths -path_delay min -corner FF -slack_max [expr {$hold_limit - 0.05}] \
                          -group_path_count 2000 -endpoint_path_count 1]
    }
    if {![llength $paths]} break
    set back 0
    foreach path $paths {
      foreach point [get_property $path points] {
        incr back [restore_cell swapped [get_cells -quiet -of_objects [get_property $point pin]]]
      }
    }

    # A swapped side load changes the delay of the path's driver.
    if {$back == 0} {
      foreach path $paths {
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net eq ""} continue
          foreach pin [get_pins -quiet -of_objects $net] {
            incr back [restore_cell swapped [get_cells -quiet -of_objects $pin]]
          }
        }
      }
    }
    # A swapped register's clock pin loads the leaf net of the path's own
    # registers, which moves their clock.
    if {$back == 0} {
      foreach path $paths {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
          set inst [get_cells -quiet -of_objects $pin]
          if {$inst eq ""} continue
          foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
            foreach leaf_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin]] {
              incr back [restore_cell swapped [get_cells -quiet -of_objects $leaf_pin]]
            }
          }
        }
      }
    }

    # Paths that no swap reaches were below the limits before.
    incr restored $back
    if {$back == 0} break
  }
  return $restored
}

proc restore_cell {swapped_name inst} {
  upvar $swapped_name swapped
  if {$inst eq ""} {
    return 0
  }
  set name [get_full_name $inst]
  if {![dict exists $swapped $name]} {
    return 0
  }
  replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
  dict unset swapped $name
  return 1
}

# Swapped drivers of the nets that break the slew limit go back, since an RVT
# driver is weaker. A level that swaps after its last repair asks for it with
# threshold_slew_restore. Names in the report may hold brackets, which a
# pattern would read as a class.
proc restore_slew {swapped_name} {
  upvar $swapped_name swapped
  set restored 0
  for {set round 0} {$round < 5 && [sta::max_slew_violation_count] > 0} {incr round} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set changed 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pins]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction==output"] {
        incr changed [restore_cell swapped [get_cells -of_objects $driver]]
      }
    }
    if {!$changed} break
    incr restored $changed
  }
  return $restored
}

proc raise_thresholds {ignored_ports kept setup_limit hold_limit steps} {
  set remaining [threshold_candidates $ignored_ports $kept]
  set swapped [dict create]
  set restored 0
  foreach step $steps {
    set slacks [lmap inst $remaining { instance_setup_slack $inst }]
    set next {}
    foreach inst $remaining slack $slacks {
      if {$slack > $step} {
        set old [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        dict set swapped $name $old
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[rvt_twin $old]]
      } else {
        lappend next $inst
      }
    }
    set remaining $next
    incr restored [restore_below_limits swapped $setup_limit $hold_limit]
    puts [format "threshold swap above %s ps: %d cells RVT, %d restored so far" $step [dict size $swapped] $restored]
  }
  if {[info exists ::threshold_slew_restore] && $::threshold_slew_restore} {
    incr restored [restore_slew swapped]
  }
  set registers 0
  dict for {name old} $swapped {
    if {[string match SDF* $old] || [string match DFF* $old]} { incr registers }
  }
  puts [format "threshold swap: %d cells to RVT (%d registers), setup WNS %.1f ps (limit %.1f), hold WNS %.1f ps" \
          [dict size $swapped] $registers [worst_slack -max -corner SS] $setup_limit [worst_slack -min -corner FF]]
  return $swapped
}

proc write_threshold_list {swapped path} {
  set file [open $path w]
  dict for {name old} $swapped {
    puts $file "$name $old"
  }
  close $file
}
