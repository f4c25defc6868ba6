# TOOL OPTIONS
# A few steps take options or commands that the place-and-route tool has
# beyond OpenROAD's. tools/layout.tcl gives them, and without it the steps run
# on OpenROAD's alone.
proc tool_options {command} {
  return {}
}

# Has wire estimates foretell extraction, where the tool can.
proc use_extraction_rules {} {
}

# Limits repairs to what the constraints ask for, where the tool repairs more.
proc limit_repairs {} {
}
if {[file exists tools/layout.tcl]} {
  source tools/layout.tcl
}

# CLOCK FIGURES
# Rising-edge arrival at each pin at one corner, midway between early and late
proc clock_arrivals {clock corner pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}

proc spread_line {label times} {
  if {![llength $times]} {
    return [format "%-28s none" $label]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [format "%-28s %5d pins, mean %6.1f, %6.1f to %6.1f ps (spread %5.1f)" \
            $label [llength $times] $mean $low $high [expr {$high - $low}]]
}

# Register clock pins (clock gates left out) and macro clock pins of a clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc report_clock_figures {stage} {
  global report_dir kit_corners
  set file [open $report_dir/${stage}_clock.txt w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers [register_clock_pins $name]
    set macros [macro_clock_pins]
    foreach corner $kit_corners {
      puts $file "$name at $corner"
      puts $file [spread_line "  registers" [clock_arrivals $name $corner $registers]]
      puts $file [spread_line "  macro clock pins" [clock_arrivals $name $corner $macros]]
    }
  }
  foreach corner $kit_corners {
    with_output_to_variable skew { report_clock_skew -corner $corner -digits 1 }
    puts $file "\nskew at $corner\n$skew"
  }
  close $file
}

# SUMMARY
# Adds hold at FF and the hold buffers to the stage summary of report_stage.
# Hold repair names its cells hold<n>, whichever stage added them, and the
# top's padding at the loads hold_pad<n>.
proc append_summary {stage} {
  global report_dir
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold(_pad)?\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / 1e6}]
  }
  set file [open $report_dir/${stage}_summary.txt a]
  puts $file [format "%-24s %.1f ps" "hold WNS (FF)" [worst_slack -min -corner FF]]
  puts $file [format "%-24s %.1f ps" "hold TNS (FF)" [total_negative_slack -min -corner FF]]
  puts $file [format "%-24s %d, %.1f um2 (%.1f %% of cell area)" "hold buffers" $count $area \
                [expr {100.0 * $area / [std_cell_area]}]]
  close $file
}

# CONSTRAINTS ON THE TREE
# The port delays count from the mean clock arrival at the registers, and the
# constraints pick their reference register when they are read, so they are
# read again whenever the parasitics have changed much. Reading them also
# resets the kit's wire values, so the clock estimate follows its layer again.
proc read_tree_constraints {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}

# EXTRACTED TIMING
# Extracts the routed wires and has every corner read its own SPEF, as
# sign-off does.
proc read_extracted {prefix} {
  global kit_dir kit_corners
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  foreach corner $kit_corners {
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $kit_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
