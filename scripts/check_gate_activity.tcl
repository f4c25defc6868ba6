package require json

set step [lindex $argv 0]
set work_dir $::env(WORK_DIR)
set rtl_dir $::env(RTL_DIR)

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
  if {![file exists $path]} {
    report 0 "input" "$path is missing"
    finish
  }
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

proc counted {count noun} {
  return [expr {$count == 1 ? "$count $noun" : "$count ${noun}s"}]
}

# BENCH FILES
# The design's bench and its workload run, on the RTL of RTL_DIR, with the
# period of the first clock as sign-off runs it and the counting module beside.
if {$step eq "files"} {
  source flow/lib/kit.tcl
  file mkdir $work_dir
  set design [json::json2dict [read_file $::env(DESIGN_FILE)]]
  set bench [dict get $design bench]

  set files [list +incdir+$rtl_dir {*}[dict get $bench files] tb/gate_activity.sv]
  foreach path [exec [info nameofexecutable] scripts/rtl_files.tcl [dict get $design top] {} $rtl_dir] {
    if {![string match *.vh $path]} {
      lappend files $path
    }
  }
  lappend files {*}$::env(MACRO_MODELS) "-v $::env(CELL_MODELS)"
  foreach model [glob -directory $kit_dir/verilog/stdcell asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend files "-v $model"
  }
  write_file $work_dir/workload.f "[join $files "\n"]\n"

  set plusargs [lsearch -inline [dict get $bench plusargs] *workload*]
  if {$plusargs eq ""} {
    report 0 "workload run" "$::env(DESIGN_FILE) lists no workload run"
    finish
  }
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]
  write_file $work_dir/workload.top [dict get $bench top]\n
  write_file $work_dir/workload.plusargs "$plusargs +period_ns=$period\n"
  exit 0
}

# RUN
lassign [lrange $argv 1 end] log status
set text [read_file $log]
if {$status != 0 || ![regexp -line {^BENCH PASS$} $text]} {
  report 0 "workload run" "it ended with status $status before the bench passed (see $log)"
  finish
}
if {![regexp -line {^SUMMARY .* beats=(\d+) .*$} $text -> beats]} {
  report 0 "workload run" "the bench passed but printed no summary (see $log)"
  finish
}
report 1 "workload run" "the bench passed, $beats beats checked"

# COUNTS
# One set of lines for each group that the top holds
regsub -all {//[^\n]*} [read_file $rtl_dir/xbar_top.v] {} top_text
set group_count [regexp -all {\mslice_group\s+\w+\s*\(} $top_text]
if {![regexp {`define\s+XBAR_SLOTS\s+(\d+)} [read_file $rtl_dir/xbar_defs.vh] -> slot_count]} {
  report 0 "gate counts" "$rtl_dir/xbar_defs.vh gives no XBAR_SLOTS"
  finish
}

set groups {}
set events [dict create]
foreach {match path edges reset swaps shadow_writes delay_writes} [regexp -all -inline -line \
    {^GATE EVENTS (\S+) edges (\d+) reset (\d+) swaps (\d+) shadow_writes (\d+) delay_writes (\d+)$} $text] {
  set group [expr {[regexp {\.u_group(\d+)\.u_gate_activity$} $path -> number] ? "group $number" : $path}]
  lappend groups $group
  dict set events $group [list $path $edges $reset $swaps $shadow_writes $delay_writes]
}
set passed_counts [dict create]
foreach {match path kind count} [regexp -all -inline -line {^GATE PASSED (\S+) (\w+) (\d+)$} $text] {
  dict set passed_counts $path $kind $count
}
set part_counts [dict create]
foreach {match path slot first second third fourth} [regexp -all -inline -line \
    {^GATE PARTS (\S+) slot (\d+) (\d+) (\d+) (\d+) (\d+)$} $text] {
  dict set part_counts $path $slot [expr {$first + $second + $third + $fourth}]
}
if {[llength $groups] != $group_count} {
  report 0 "gate counts" "the run printed counts for [llength $groups] groups, but $rtl_dir/xbar_top.v holds $group_count"
  finish
}

set kinds {select part shadow active delay}
set gate_count [dict create select 1 part [expr {4 * $slot_count}] shadow 1 active 1 delay 1]
set total_passed [dict create]
set total_edges [dict create]
foreach kind $kinds {
  dict set total_passed $kind 0
  dict set total_edges $kind 0
}

foreach group [lsort $groups] {
  lassign [dict get $events $group] path edges reset swaps shadow_writes delay_writes
  set reset_text [counted $reset "reset edge"]

  # SINGLE GATES
  foreach {kind allowed cause} [list \
      select [expr {$reset + $swaps}] [counted $swaps "map swap"] \
      active [expr {$reset + $swaps}] [counted $swaps "map swap"] \
      shadow [expr {$reset + $shadow_writes}] [counted $shadow_writes "shadow write"] \
      delay [expr {$reset + $delay_writes}] [counted $delay_writes "delay write"]] {
    set name "$kind gate $group"
    if {![dict exists $passed_counts $path $kind]} {
      report 0 $name "the run printed no count for it"
      continue
    }
    set count [dict get $passed_counts $path $kind]
    dict incr total_passed $kind $count
    dict incr total_edges $kind $edges
    report [expr {$count <= $allowed}] $name \
      "[counted $count edge] passed, at most $allowed ($reset_text + $cause)"
  }

  # PART GATES
  # The four gates of a slot pass one edge each cycle, all four on a reset
  # edge and on the clearing edge of a swap.
  set allowed [expr {$edges + 4 * ($reset + $swaps)}]
  set bound_text "at most $allowed ($edges edges + 4 x ($reset_text + [counted $swaps "map swap"]))"
  set name "part gates $group"
  set over {}
  set busiest -1
  set busiest_slot ""
  set slots 0
  set slot_counts [expr {[dict exists $part_counts $path] ? [dict get $part_counts $path] : {}}]
  dict for {slot count} $slot_counts {
    incr slots
    dict incr total_passed part $count
    dict incr total_edges part [expr {4 * $edges}]
    if {$count > $allowed} {
      lappend over [list $slot $count]
    }
    if {$count > $busiest} {
      set busiest $count
      set busiest_slot $slot
    }
  }
  if {$slots != $slot_count} {
    report 0 $name "the run printed counts for $slots of $slot_count slots"
  } elseif {[llength $over]} {
    lassign [lindex [lsort -integer -decreasing -index 1 $over] 0] slot count
    set more [expr {[llength $over] > 1 ? ", and [counted [expr {[llength $over] - 1}] "more slot"] over it" : ""}]
    report 0 $name "slot $slot passes $count edges through its four gates, $bound_text$more"
  } else {
    report 1 $name "the busiest slot, $busiest_slot, passes $busiest edges through its four gates, $bound_text"
  }
}

# TOTALS
# Edges passed by all gates of a kind against the adc_clk edges that the same
# registers would take ungated
set columns "%-8s %6s %14s %14s %8s"
puts [format $columns "gate" "gates" "edges passed" "adc_clk edges" "share"]
set sum_passed 0
set sum_edges 0
foreach kind $kinds {
  set edges [dict get $total_edges $kind]
  set count [dict get $total_passed $kind]
  incr sum_passed $count
  incr sum_edges $edges
  set share [expr {$edges ? [format "%.2f %%" [expr {100.0 * $count / $edges}]] : "-"}]
  puts [format $columns $kind [expr {$group_count * [dict get $gate_count $kind]}] $count $edges $share]
}
set share [expr {$sum_edges ? [format "%.2f %%" [expr {100.0 * $sum_passed / $sum_edges}]] : "-"}]
puts [format $columns "all" [expr {$group_count * (4 * $slot_count + 4)}] $sum_passed $sum_edges $share]
finish
