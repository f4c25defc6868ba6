set step [lindex $argv 0]
set work_dir $::env(WORK_DIR)

set control_outputs {
  mlse0_valid mlse0_first mlse1_valid mlse1_first
  mlse2_valid mlse2_first mlse3_valid mlse3_first reg_ack
}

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

proc write_list {path files} {
  set channel [open $path w]
  puts $channel [join $files "\n"]
  close $channel
}

# FILE LISTS
# One list for the RTL and, when STAGE is set, one for the netlists of that
# stage with the partitions' netlists in place of their black boxes.
if {$step eq "files"} {
  source flow/lib/kit.tcl
  file mkdir $work_dir
  set rtl_dir $::env(RTL_DIR)

  set kit_models [list "-v $::env(CELL_MODELS)"]
  foreach model [glob -directory $kit_dir/verilog/stdcell asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend kit_models "-v $model"
  }

  set rtl_files [exec [info nameofexecutable] scripts/rtl_files.tcl xbar_top {} $rtl_dir]
  set files [list tb/four_state_tb.sv +incdir+$rtl_dir]
  foreach path $rtl_files {
    if {![string match *.vh $path]} {
      lappend files $path
    }
  }
  write_list $work_dir/rtl.f [concat $files $::env(MACRO_MODELS) $kit_models]

  if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set files [list tb/four_state_tb.sv]
    foreach level $::env(LEVELS) {
      set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]
      set netlist $::env(BUILD)/$level$suffix/$::env(STAGE).v
      if {![file exists $netlist]} {
        report 0 "netlists" "$netlist is missing"
        finish
      }
      lappend files $netlist
    }
    write_list $work_dir/$::env(STAGE).f [concat $files $::env(MACRO_MODELS) $kit_models]
  }
  exit 0
}

# RESULTS
# Arguments after the step come in threes: the run's name, its log and the
# simulator's exit status.
if {[llength $argv] < 4} {
  report 0 "runs" "no run to judge"
}
foreach {run log status} [lrange $argv 1 end] {
  if {![file exists $log]} {
    report 0 "$run simulation" "$log is missing"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$status != 0 || ![regexp -line {^FOUR STATE DONE$} $text]} {
    report 0 "$run simulation" "it ended with status $status before the bench finished (see $log)"
    continue
  }

  foreach output $control_outputs {
    if {![regexp -line "^KNOWN $output (\\d+) (\\d+) (\\d+) (\\S+)\$" $text -> checked unknown high first]} {
      report 0 "$run $output" "the bench printed no result for it"
      continue
    }
    set clock [expr {$output eq "reg_ack" ? "reg_clk" : "adc_clk"}]
    if {$checked == 0} {
      report 0 "$run $output" "it was never strobed"
    } elseif {$unknown > 0} {
      report 0 "$run $output" "unknown in $unknown of $checked $clock cycles after reset, first at $first ns"
    } elseif {$high == 0} {
      report 0 "$run $output" "known but never high in $checked $clock cycles, so the run proves little"
    } else {
      report 1 "$run $output" "known in all $checked $clock cycles from the first edge of reset on, high in $high"
    }
  }

  if {![regexp -line {^ACCESSES (\d+) (\d+)$} $text -> done lost]} {
    report 0 "$run accesses" "the bench printed no count of register accesses"
  } elseif {$lost > 0 || $done == 0} {
    report 0 "$run accesses" "$lost of [expr {$done + $lost}] register accesses were never acknowledged"
  } else {
    report 1 "$run accesses" "all $done register accesses were acknowledged"
  }
}
finish
