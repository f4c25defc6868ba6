set step $::env(BUDGET_STEP)
set stage $::env(STAGE)
set work_dir $::env(WORK_DIR)
set constraints_dir $::env(CONSTRAINTS)

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# PARTITION BUDGETS
# The partition's constraints of one mode, written out again as the timer
# holds them, for the top's session to read. Every session reads one mode
# only, because constraints read into a session keep the exceptions of any
# read before them.
if {$step eq "budgets"} {
  source flow/lib/flow.tcl
  set mode $::env(MODE)
  file mkdir $work_dir
  read_kit
  read_db $build_dir/$stage.odb
  read_sdc $constraints_dir/[file tail [constraint_file $mode]]
  write_sdc $work_dir/${module}_$mode.sdc
  exit 0
}

# BUDGETS
# Port delays of one mode, with the clock, its uncertainties and the ports
# held by case analysis, from the timer's copy of a partition's constraints.
# A port with several delays of one side keeps the tightest.
proc read_budgets {file} {
  set budgets [dict create ports {} held {} clock_ports {}]
  foreach line [split [read_file $file] "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(.*)\}\]} $line -> clock period ports]} {
      dict set budgets clock $clock
      dict set budgets period $period
      dict lappend budgets clock_ports {*}$ports
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+)} $line -> check value]} {
      dict set budgets $check $value
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(.*)\}\]} $line -> ports]} {
      dict lappend budgets held {*}$ports
    } elseif {[regexp {^set_(in|out)put_delay (\S+) (.*)\[get_ports \{(.*)\}\]} $line -> way value options ports]} {
      set sides {max min}
      if {[regexp {(^|\s)-(max|min)(\s|$)} $options -> before side]} {
        set sides [list $side]
      }
      foreach port $ports {
        set max ""
        set min ""
        if {[dict exists $budgets ports $port]} {
          lassign [dict get $budgets ports $port] - max min
        }
        if {"max" in $sides && ($max eq "" || $value > $max)} {
          set max $value
        }
        if {"min" in $sides && ($min eq "" || $value < $min)} {
          set min $value
        }
        dict set budgets ports $port [list $way $max $min]
      }
    }
  }
  foreach key {clock period setup hold} {
    if {![dict exists $budgets $key]} {
      error "$file gives no $key"
    }
  }
  return $budgets
}

# TOP'S SIDE
# One session a mode on the top's database. Every pin of every partition
# instance is measured, and the worst of each bus is written for the table.
if {$step eq "measure"} {
  source flow/lib/flow.tcl
  source flow/stages/layout.tcl
  set mode $::env(MODE)
  set partitions [level_partitions]

  # REFERENCE
  # Every figure counts from the mean clock arrival at the partition's
  # registers as the top sees it. Before the top's tree every register is
  # clocked at the ideal edge, and the timer moves each partition's clock pin
  # ahead by the insertion delay of its view to match. After the tree the
  # registers follow the clock pin by that insertion delay, taken midway
  # between the least and greatest that the view gives at the pin's slew.
  proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 1}]
    for {set index 1} {$index < $last && $x > [lindex $xs $index]} {incr index} {}
    set x0 [lindex $xs [expr {$index - 1}]]
    set x1 [lindex $xs $index]
    set y0 [lindex $ys [expr {$index - 1}]]
    set y1 [lindex $ys $index]
    return [expr {$y0 + ($y1 - $y0) * (max($x, $x0) - $x0) / ($x1 - $x0)}]
  }

  proc view_insertion {module port corner slew} {
    global view_text
    if {![info exists view_text($module,$corner)]} {
      set view_text($module,$corner) [read_file [partition_view $module $corner]]
    }
    set text $view_text($module,$corner)
    if {![regexp -indices "pin\\(\"?$port\"?\\)" $text where]} {
      error "the $corner view of $module has no pin $port"
    }
    set start [lindex $where 0]
    set section [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set delays {}
    foreach side {min max} {
      set table [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
      if {![regexp $table $section -> template values]} {
        error "the $corner view of $module gives no $side clock tree path at $port"
      }
      regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}] $text -> index
      lappend delays [interpolate [split $index ,] [split $values ,] $slew]
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  }

  proc register_reference {instance module clock port side corner} {
    global tree
    if {!$tree} {
      return 0.0
    }
    set pin [get_pins $instance/$port]
    set arrival [lindex [clock_arrivals $clock $corner [list $pin]] 0]
    if {$arrival eq ""} {
      error "$clock reaches $instance/$port at no time at $corner"
    }
    set slew [get_property $pin slew_${side}_rise]
    return [expr {$arrival + [view_insertion $module $port $corner $slew]}]
  }

  # Arrival (a path that ends at the pin) or required time (a path that starts
  # there) at the pin, on the worst path of each edge
  proc edge_times {pin option delay corner property} {
    set times {}
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_$option $pin -path_delay $delay -corner $corner] {
        foreach point [get_property $path_end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            lappend times [get_property $point $property]
          }
        }
      }
    }
    return $times
  }

  # The top's share of one pin, {setup hold}, "none" where no path was found.
  # An output's setup share leaves out the setup uncertainty, which the
  # partition's own check already holds, and its hold share adds the hold
  # uncertainty for the same reason.
  proc pin_use {pin way budgets reference} {
    lassign $reference setup_reference hold_reference
    if {$way eq "in"} {
      set late [edge_times $pin to max SS arrival]
      set early [edge_times $pin to min FF arrival]
      set setup [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $setup_reference : "none"}]
      set hold [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $hold_reference : "none"}]
    } else {
      set late [edge_times $pin from max SS required]
      set early [edge_times $pin from min FF required]
      set setup [expr {[llength $late] ? [dict get $budgets period] - [dict get $budgets setup]
                       - ([tcl::mathfunc::min {*}$late] - $setup_reference) : "none"}]
      set hold [expr {[llength $early] ? $hold_reference + [dict get $budgets hold]
                      - [tcl::mathfunc::max {*}$early] : "none"}]
    }
    return [list $setup $hold]
  }

  # DATABASE
  read_kit
  read_db $build_dir/$stage.odb
  read_settings
  set tree [expr {[scan $stage %d] >= 4}]

  # PARASITICS
  # Extracted where the stage has its SPEF, else estimated from placement
  if {[file exists $build_dir/${stage}_SS.spef]} {
    foreach corner $kit_corners {
      read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
    set parasitics "extracted parasitics"
  } else {
    source $kit_rc_script
    if {$tree} {
      set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }

  # CONSTRAINTS
  # On a tree the port delays find their mean arrival once the parasitics
  # are in.
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $constraints_dir/[file tail [constraint_file $mode]]
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # ROWS
  # One row a bus, or scalar port, of each partition instance, with its
  # budget and the worst of its bits
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    set module [[$inst getMaster] getName]
    if {$module in $partitions} {
      lappend instances [list [$inst getName] $module]
    }
  }

  set rows [dict create]
  set held [dict create]
  foreach entry [lsort -index 0 $instances] {
    lassign $entry instance module
    set budgets [read_budgets $work_dir/${module}_$mode.sdc]
    set clock [dict get $budgets clock]
    set clock_port [lindex [dict get $budgets clock_ports] 0]
    set reference [list [register_reference $instance $module $clock $clock_port max SS] \
                        [register_reference $instance $module $clock $clock_port min FF]]
    foreach port [dict get $budgets held] {
      dict set held $module $port 1
    }

    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port in [dict get $budgets clock_ports] || $port in [dict get $budgets held]} continue
      if {[dict exists $budgets ports $port]} {
        lassign [dict get $budgets ports $port] way max min
      } else {
        set way [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        set max ""
        set min ""
      }
      lassign [pin_use $pin $way $budgets $reference] setup hold
      set bus $port
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $port -> bus bit

      set key [list $module $instance $way $bus $max $min]
      if {![dict exists $rows $key]} {
        dict set rows $key [dict create bits {} setup "" hold "" unmeasured 0]
      }
      set row [dict get $rows $key]
      dict lappend row bits $bit
      if {$setup eq "none" || $hold eq "none"} {
        dict incr row unmeasured
      }
      if {$setup ne "none" && ([dict get $row setup] eq "" || $setup > [dict get $row setup])} {
        dict set row setup $setup
      }
      if {$hold ne "none" && ([dict get $row hold] eq "" || $hold < [dict get $row hold])} {
        dict set row hold $hold
      }
      dict set rows $key $row
    }
  }

  set clocks [expr {$tree ? "propagated" : "ideal"}]
  write_file $work_dir/xbar_top_$mode.rows \
    [list source "the top's ``$stage`` database with $clocks clocks and $parasitics" rows $rows held $held]
  exit 0
}

# TABLE
# Judges every row of both modes and writes the document, in plain Tcl.
set partitions $::env(PARTITIONS)
set modes $::env(MODES)
set table_file $::env(TABLE)

set passed 0
set failed 0

proc report {ok name text} {
  global passed failed
  if {$ok} {
    puts "pass $name: $text"
    incr passed
  } else {
    puts "FAIL $name: $text"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc port_label {instance bus bits} {
  if {[lindex $bits 0] eq ""} {
    return $instance/$bus
  }
  set bits [lsort -integer $bits]
  set low [lindex $bits 0]
  set high [lindex $bits end]
  if {$high - $low + 1 == [llength $bits]} {
    return "$instance/$bus\[$high:$low\]"
  }
  return "$instance/$bus\[$high:$low\] ([llength $bits] bits)"
}

proc figure {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %.1f $value]
}

proc margin_text {value} {
  if {$value eq ""} {
    return "none"
  }
  if {$value < 0} {
    return [format "**%+.1f**" $value]
  }
  return [format %+.1f $value]
}

proc rst_table {header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width 0
    foreach row [concat [list $header] $rows] {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# MEASUREMENTS
set measured [dict create]
foreach mode $modes {
  set file $work_dir/xbar_top_$mode.rows
  if {![file readable $file]} {
    report 0 "measurements $mode" "$file is missing"
    finish
  }
  dict set measured $mode [read_file $file]
}

# VERDICTS
# Rows go by mode, instance, direction and bus.
set table_rows [dict create]
set held [dict create]
foreach mode $modes {
  set rows [dict get $measured $mode rows]
  dict for {module ports} [dict get $measured $mode held] {
    foreach port [dict keys $ports] {
      set earlier [expr {[dict exists $held $module $port] ? [dict get $held $module $port] : {}}]
      dict set held $module $port [concat $earlier $mode]
    }
  }

  foreach key [lsort -index 1 [lsort -index 2 [lsort -index 3 [dict keys $rows]]]] {
    lassign $key module instance way bus max min
    set row [dict get $rows $key]
    set label [port_label $instance $bus [dict get $row bits]]
    set setup [dict get $row setup]
    set hold [dict get $row hold]
    set setup_margin [expr {$max eq "" || $setup eq "" ? "" : $max - $setup}]
    set hold_margin [expr {$min eq "" || $hold eq "" ? "" : $hold - $min}]

    set problems {}
    if {$max eq "" || $min eq ""} {
      lappend problems "no budget in the $module $mode constraints"
    }
    if {[dict get $row unmeasured]} {
      lappend problems "[dict get $row unmeasured] of [llength [dict get $row bits]] pins without a timed path at the top"
    }
    if {$setup_margin ne "" && $setup_margin < 0} {
      lappend problems [format "setup %+.1f ps, the top takes %.1f of %g ps" $setup_margin $setup $max]
    }
    if {$hold_margin ne "" && $hold_margin < 0} {
      lappend problems [format "hold %+.1f ps, the top gives %.1f against %g ps" $hold_margin $hold $min]
    }
    set ok [expr {[llength $problems] == 0}]
    if {$ok} {
      report 1 "$module $label $mode" [format "setup %+.1f ps, hold %+.1f ps" $setup_margin $hold_margin]
    } else {
      report 0 "$module $label $mode" [join $problems ", "]
    }

    set budget [expr {$max eq "" ? "none" : "[format %g $max] / [format %g $min]"}]
    dict lappend table_rows $module [list "``$label``" $way $mode $budget [figure $setup] [figure $hold] \
      [margin_text $setup_margin] [margin_text $hold_margin] [expr {$ok ? "met" : "**FAIL**"}]]
  }
}
foreach partition $partitions {
  if {![dict exists $table_rows $partition]} {
    report 0 "rows $partition" "no port of $partition measured"
  }
}

# DOCUMENT
set header {Port Way Mode "Budget max / min" "Top at SS" "Top at FF" "Setup margin" "Hold margin" Result}
set text ".. Generated by scripts/budget_table.tcl from the top's placed database and the constraints, not to be edited by hand (make budget-table).

Partition port budgets at the top
=================================

Each partition is timed on its own against the port delays of its
constraints, and the top against the partitions' timing views. Each row below
sets the budget of one bus of a partition against what the top's side of the
same paths takes, worst over the bus, in ps. Times count from the mean clock
arrival at the partition's registers as the top sees it, which is the ideal
edge before the top has a clock tree and afterwards the arrival at the
partition's clock pin plus the midpoint of the insertion delays in its view.

For an input, the top takes the latest arrival at the pin at SS and gives the
earliest at FF. For an output, it takes the period less the setup uncertainty
and the tightest required time at the pin at SS, and gives the hold
uncertainty less the latest hold required time at FF. Pins that the top's
ports drive, or that drive them, include the top's own input or output delay.
The setup margin is the maximum budget less the SS figure, and the hold margin
the FF figure less the minimum budget. A row fails when a margin is negative,
a port has no budget, or a pin has no timed path at the top.

The figures are from [dict get $measured [lindex $modes 0] source]."
foreach partition $partitions {
  set title "``$partition``"
  append text "\n\n$title\n[string repeat - [string length $title]]\n\n"
  if {[dict exists $held $partition]} {
    set notes [lmap {port held_modes} [dict get $held $partition] { string cat "``$port`` (" [join $held_modes ", "] ")" }]
    append text "Held by case analysis in the partition's constraints, so without a row: [join $notes {, }].\n\n"
  }
  if {[dict exists $table_rows $partition]} {
    append text [rst_table $header [dict get $table_rows $partition]]
  }
  append text "\n"
}
write_file $table_file $text
finish
