package require json

source flow/lib/kit.tcl
source scripts/targets.tcl

set step [lindex $argv 0]
set build $::env(BUILD)
set levels $::env(LEVELS)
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

# Judges a figure against its target and gives the bound as text.
proc meets {name figure {offset 0}} {
  global targets
  lassign [dict get $targets $name] kind value
  set bound [expr {$value + $offset}]
  if {$kind eq "max"} {
    return [list [expr {$figure <= $bound}] "at most $bound"]
  }
  return [list [expr {$figure == $bound}] "exactly $bound"]
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# WORKLOAD BENCH FILES
# The design's own bench runs its workload in the simulator, from the design
# file's sources, with the period of the first clock added as sign-off does.
if {$step eq "bench"} {
  set work_dir [lindex $argv 1]
  file mkdir $work_dir
  set design [json::json2dict [read_file $::env(DESIGN_FILE)]]
  set bench [dict get $design bench]
  set files {}
  foreach directory [lsort -unique [concat [dict get $design inc] [dict get $bench inc]]] {
    lappend files +incdir+$directory
  }
  lappend files {*}[dict get $bench files] {*}[dict get $design files] {*}$::env(MACRO_MODELS)
  lappend files "-v $::env(CELL_MODELS)"
  foreach model [glob -directory $kit_dir/verilog/stdcell asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend files "-v $model"
  }
  write_file $work_dir/bench.f "[join $files "\n"]\n"

  set plusargs [lsearch -inline [dict get $bench plusargs] *workload*]
  if {$plusargs eq ""} {
    report 0 "bench" "the design file lists no workload run"
    finish
  }
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]
  write_file $work_dir/bench.top [dict get $bench top]\n
  write_file $work_dir/bench.plusargs "$plusargs +period_ns=$period\n"
  exit 0
}

# NETLISTS
# Instances of a netlist as pairs of master and name
proc netlist_cells {path} {
  set cells {}
  foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} [read_file $path]] {
    if {$master ne "module"} {
      lappend cells $master $name
    }
  }
  return $cells
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Latest netlist of a level among the given stages, or an empty string. A
# later stage older than the placement is left over from an earlier build.
proc latest_netlist {level stages} {
  global build suffix
  foreach stage $stages {
    set path $build/$level$suffix/$stage.v
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

proc stale {path} {
  set placed [file dirname $path]/3_place.v
  return [expr {[file tail $path] ne "3_place.v" && [file exists $placed] && [file mtime $path] < [file mtime $placed]}]
}

set layout_stages {6_final 5_route 4_cts 3_place}
set repair_stages {6_final 5_route 4_cts}

# THRESHOLD SHARE
set vt_counts [dict create]
foreach level $levels {
  set netlist [latest_netlist $level $layout_stages]
  if {$netlist eq ""} {
    report 0 "slvt $level" "cannot run, no placed netlist in $build/$level$suffix"
    continue
  }
  if {[stale $netlist]} {
    report 0 "slvt $level" "cannot judge, $netlist is older than the placement"
    continue
  }
  set counts {L 0 R 0 SL 0}
  set blocks {}
  foreach {master name} [netlist_cells $netlist] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      if {![physical_only $master]} {
        dict incr counts $vt
      }
    } elseif {$master in $levels} {
      dict incr blocks $master
    }
  }
  dict set vt_counts $level [list $counts $blocks]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    report 0 "slvt $level" "$netlist holds no kit cells"
    continue
  }
  set share [percent [dict get $counts SL] $total]
  lassign [meets slvt_cell_share $share] ok bound
  report $ok "slvt $level" [format "%d of %d cells (%.1f%%), %s%% (%s)" [dict get $counts SL] $total $share $bound [file tail $netlist]]
}

# The block counts every copy of a partition.
if {[dict size $vt_counts] < [llength $levels]} {
  report 0 "slvt block" "cannot run without the counts of every level"
} else {
  set slvt 0
  set total 0
  dict for {level record} $vt_counts {
    lassign $record counts blocks
    set copies 1
    dict for {parent parent_record} $vt_counts {
      set parent_blocks [lindex $parent_record 1]
      if {[dict exists $parent_blocks $level]} {
        set copies [dict get $parent_blocks $level]
      }
    }
    incr slvt [expr {$copies * [dict get $counts SL]}]
    incr total [expr {$copies * [tcl::mathop::+ {*}[dict values $counts]]}]
  }
  set share [percent $slvt $total]
  lassign [meets slvt_cell_share $share] ok bound
  report $ok "slvt block" [format "%d of %d cells (%.1f%%) with every partition copy, %s%%" $slvt $total $share $bound]
}

# HOLD BUFFERS
# The hold repair names its buffers hold<N>. Buffers added under other names
# since placement are shown beside the figure, so that a renamed repair is
# not read as none.
set areas [dict create]
foreach lef $kit_cell_lefs {
  set master ""
  foreach line [split [read_file $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set areas $master [expr {$width * $height}]
    }
  }
}

foreach level $levels {
  set netlist [latest_netlist $level $repair_stages]
  if {$netlist eq ""} {
    report 0 "hold buffers $level" "cannot run, no netlist after hold repair yet ([join [lmap stage $repair_stages { string cat $stage.v }] {, }])"
    continue
  }
  set placed_netlist $build/$level$suffix/3_place.v
  if {![file exists $placed_netlist]} {
    report 0 "hold buffers $level" "cannot run, $placed_netlist is missing"
    continue
  }
  if {[stale $netlist]} {
    report 0 "hold buffers $level" "cannot judge, $netlist is older than the placement"
    continue
  }
  set placed_names [dict create]
  foreach {master name} [netlist_cells $placed_netlist] {
    dict set placed_names $name 1
  }
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set other_new 0
  set missing {}
  foreach {master name} [netlist_cells $netlist] {
    if {![regexp {_ASAP7_75t_} $master] || [physical_only $master]} continue
    if {![dict exists $areas $master]} {
      lappend missing $master
      continue
    }
    set area [dict get $areas $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(BUF|HB)} $master] || [dict exists $placed_names $name]} continue
    if {[string match hold* [string trimleft $name \\]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    } else {
      incr other_new
    }
  }
  if {[llength $missing]} {
    report 0 "hold buffers $level" "cannot run, no LEF size for [lindex [lsort -unique $missing] 0]"
    continue
  }
  set share [percent $hold_area $cell_area]
  lassign [meets hold_buffer_area_share $share] ok bound
  report $ok "hold buffers $level" [format "%d buffers, %.1f of %.1f um2 (%.1f%%), %s%% (%s, %d other buffers added since placement)" \
    $hold_count $hold_area $cell_area $share $bound [file tail $netlist] $other_new]
}

# LATENCY AND THROUGHPUT
set log $::env(BENCH_LOG)
set defines [read_file $::env(RTL_DIR)/xbar_defs.vh]
if {![regexp -line {^\s*`define\s+XBAR_DEPTH\s+(\d+)} $defines -> depth]} {
  report 0 "latency" "cannot run, no XBAR_DEPTH in $::env(RTL_DIR)/xbar_defs.vh"
  finish
}
if {![file exists $log]} {
  report 0 "latency" "cannot run, $log is missing"
  finish
}
set text [read_file $log]
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
  report 0 "bench run" "$log does not end in a passing run, so its figures do not count"
  finish
}

foreach {figure items} {
  latency_cycles    {latency_bound latency}
  samples_per_cycle {samples_per_cycle}
} {
  set lines [regexp -all -inline -line "^FIGURE $figure .*\$" $text]
  if {[llength $lines] != 1 || ![regexp "^FIGURE $figure (\\d+(?:\\.\\d+)?)\\s*\$" [lindex $lines 0] -> value]} {
    report 0 $figure "cannot run, $log has [llength $lines] lines 'FIGURE $figure' with a number, not one"
    continue
  }
  foreach item $items {
    set offset [expr {[string match latency* $item] ? $depth : 0}]
    lassign [meets $item $value $offset] ok bound
    set source [file tail $log]
    if {$offset} {
      set source "D = $depth, $source"
    }
    report $ok [string map {_ " "} $item] "$value, $bound ($source)"
  }
}
finish
