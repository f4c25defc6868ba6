source flow/lib/kit.tcl

set build $::env(BUILD)
set stage $::env(STAGE)
set work_dir $::env(WORK_DIR)
set levels $::env(LEVELS)
set modes $::env(MODES)
set top [lindex $levels end]
file mkdir $work_dir
# A variant's levels lie in build folders with its suffix.
set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]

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

proc signed {value} {
  return [format %+.1f $value]
}

# INPUTS
# Every level's netlist and one SPEF for each corner, all from one stage.
set missing {}
foreach level $levels {
  foreach file [concat $build/$level$suffix/$stage.v [lmap corner $kit_corners { string cat $build/$level$suffix/${stage}_$corner.spef }]] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  report 0 inputs "unreadable: [join $missing {, }]"
  finish
}

# LIBRARIES AND NETLISTS
# No partition view is read, so each partition links to its own netlist.
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner [kit_macro_lib $macro]
  }
}
foreach level $levels {
  read_verilog $build/$level$suffix/$stage.v
}

# Partition instances of the top, with their modules, from the top's netlist
set channel [open $build/$top$suffix/$stage.v]
set text [read $channel]
close $channel
set partitions {}
foreach {match module instance} [regexp -all -inline -line "^\\s*([join [lrange $levels 0 end-1] |])\\s+(\\S+)\\s*\\(" $text] {
  dict set partitions $instance $module
}

# Level of a pin: the partition instance that holds it, or the top
proc pin_level {pin} {
  global partitions
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr {[dict exists $partitions $head] ? $head : "top"}]
}

# CLOCK BRANCHES
# A branch is one of the cells that the clock spine drives. A partition's
# branch drives its clock pin, and a top register's is found by following its
# clock back to the spine.
proc clock_input {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# Cell that drives a pin's net. The fanin walk crosses a partition's edge
# but stops at register clock pins, so the net comes first.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set candidates [concat [expr {$net eq "" ? {} : [get_pins -of_objects $net]}] [get_fanin -to $pin -pin_levels 1 -flat]]
  foreach other $candidates {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

# Clock pin of the register that a path starts or ends at
proc clock_pin_of {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}

proc branch_of {pin} {
  global spine_cells branch_cache
  set path {}
  set branch none
  for {set depth 0} {$depth < 32} {incr depth} {
    set cell [driver_of $pin]
    if {$cell eq ""} break
    set name [get_full_name $cell]
    if {[info exists branch_cache($name)]} {
      set branch $branch_cache($name)
      break
    }
    lappend path $name
    if {$name in $spine_cells} {
      set branch $name
      break
    }
    set pin [clock_input $cell]
    if {$pin eq ""} break
  }
  foreach name $path {
    set branch_cache($name) $branch
  }
  return $branch
}

# PATHS ACROSS THE PARTITION EDGES
# Every path through a partition's pins that starts and ends at registers of
# two different levels, worst path to each endpoint, at one corner.
proc crossing_paths {delay corner} {
  global partitions
  set crossings {}
  dict for {instance module} $partitions {
    set edge_pins [get_pins -quiet $instance/* -filter "direction!=internal"]
    set edge_pins [lsearch -all -inline -not -glob [lmap pin $edge_pins { get_full_name $pin }] */adc_clk]
    set ends [find_timing_paths -through [get_pins $edge_pins] -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} continue
      set from [pin_level $start]
      set to [pin_level $end]
      if {$from eq $to} continue
      dict set crossings [list [get_full_name $start] [get_full_name $end]] \
        [list $from $to [get_property $path_end slack] $start]
    }
  }
  return $crossings
}

foreach mode $modes {
  array unset branch_cache
  if {[catch { link_design -hier $top } message]} {
    report 0 "link $mode" $message
    continue
  }

  # PARASITICS
  # The top's own nets, then each partition copy's nets under its instance.
  set unread {}
  foreach corner $kit_corners {
    if {[catch { read_spef -corner $corner $build/$top$suffix/${stage}_$corner.spef } message]} {
      lappend unread $message
    }
    dict for {instance module} $partitions {
      if {[catch { read_spef -corner $corner -path $instance $build/$module$suffix/${stage}_$corner.spef } message]} {
        lappend unread $message
      }
    }
  }
  if {[llength $unread]} {
    report 0 "parasitics $mode" [lindex $unread 0]
    continue
  }
  # A driver whose net reaches no load (unused register file bits) has no
  # wire and needs no parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    report 0 "parasitics $mode" "no annotation count: [string trim $annotation]"
    continue
  }
  set bare 0
  set lacking {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins $name]
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend lacking $name
    } else {
      incr bare
    }
  }
  if {[llength $lacking] || $partly} {
    report 0 "parasitics $mode" "[llength $lacking] drivers without and $partly with partial parasitics, such as [lindex $lacking 0]"
    continue
  }
  report 1 "parasitics $mode" \
    "every loaded driver annotated from [expr {1 + [dict size $partitions]}] SPEF files a corner ($bare drive no load)"

  # CONSTRAINTS
  set ::clock_tree_built 1
  if {[catch { read_sdc constraints/${top}_$mode.sdc } message]} {
    report 0 "constraints $mode" $message
    continue
  }
  set_propagated_clock [all_clocks]

  # WHOLE DESIGN
  foreach {check delay corner} {setup max SS setup max FF hold min SS hold min FF} {
    set worst [worst_slack -$delay -corner $corner]
    set total [total_negative_slack -$delay -corner $corner]
    report [expr {$worst >= 0}] "$check $mode $corner" [format "WNS %s ps, TNS %.1f ps" [signed $worst] $total]
    report_checks -path_delay $delay -corner $corner -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $work_dir/${mode}_${check}_$corner.txt
  }

  # BRANCHES
  foreach pin [get_fanout -from [get_ports adc_clk] -pin_levels 1 -flat] {
    if {[get_full_name $pin] ne "adc_clk"} {
      set root [get_cells -of_objects $pin]
    }
  }
  set spine_cells {}
  foreach pin [get_fanout -from [get_pins -of_objects $root -filter "direction==output"] -pin_levels 1 -flat] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend spine_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set branches [dict create]
  dict for {instance module} $partitions {
    set inside [get_pins -of_objects [get_nets $instance/adc_clk] -filter "direction==input"]
    set first [lsearch -inline -not [lmap pin $inside { expr {[get_property $pin is_hierarchical] ? "" : $pin} }] ""]
    dict set branches $instance [branch_of $first]
  }
  set listing [join [lmap {instance branch} $branches { string cat $instance " " $branch }] {, }]
  report [expr {"none" ni [dict values $branches]}] "branches $mode" $listing

  # CROSSINGS
  set setup [crossing_paths max SS]
  set hold [crossing_paths min FF]
  set listing [open $work_dir/${mode}_crossings.txt w]
  puts $listing [format "%-10s %-10s %-20s %-20s %9s %9s  %s" from to "launch branch" "capture branch" \
                   "setup SS" "hold FF" "startpoint -> endpoint"]
  set pairs [dict create]
  foreach key [lsort -unique [list {*}[dict keys $setup] {*}[dict keys $hold]]] {
    set entry [expr {[dict exists $setup $key] ? [dict get $setup $key] : [dict get $hold $key]}]
    lassign $entry from to
    set start [lindex $entry 3]
    set launch [expr {$from eq "top" ? [branch_of [clock_pin_of $start]] : [dict get $branches $from]}]
    set capture [expr {$to eq "top" ? [branch_of [clock_pin_of [get_pins [lindex $key 1]]]] : [dict get $branches $to]}]
    if {$launch eq $capture} continue
    set setup_slack [expr {[dict exists $setup $key] ? [lindex [dict get $setup $key] 2] : "INF"}]
    set hold_slack [expr {[dict exists $hold $key] ? [lindex [dict get $hold $key] 2] : "INF"}]
    puts $listing [format "%-10s %-10s %-20s %-20s %9s %9s  %s -> %s" $from $to $launch $capture \
                     $setup_slack $hold_slack {*}$key]
    set pair [list $from $to]
    if {![dict exists $pairs $pair]} {
      dict set pairs $pair [list 0 INF INF $launch $capture]
    }
    lassign [dict get $pairs $pair] count worst_setup worst_hold
    if {$setup_slack ne "INF" && ($worst_setup eq "INF" || $setup_slack < $worst_setup)} {
      set worst_setup $setup_slack
    }
    if {$hold_slack ne "INF" && ($worst_hold eq "INF" || $hold_slack < $worst_hold)} {
      set worst_hold $hold_slack
    }
    dict set pairs $pair [list [incr count] $worst_setup $worst_hold $launch $capture]
  }
  close $listing
  if {![dict size $pairs]} {
    report 0 "crossings $mode" "no path between registers of two levels"
  }
  dict for {pair figures} $pairs {
    lassign $pair from to
    lassign $figures count worst_setup worst_hold launch capture
    set ok [expr {($worst_setup eq "INF" || $worst_setup >= 0) && ($worst_hold eq "INF" || $worst_hold >= 0)
                  && "none" ni [list $launch $capture]}]
    set setup_text [expr {$worst_setup eq "INF" ? "none" : "[signed $worst_setup] ps"}]
    set hold_text [expr {$worst_hold eq "INF" ? "none" : "[signed $worst_hold] ps"}]
    report $ok "crossing $mode $from -> $to" \
      "$count paths, $launch to $capture, setup SS $setup_text, hold FF $hold_text"
  }
}
finish
