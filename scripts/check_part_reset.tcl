set step [lindex $argv 0]
set work_dir $::env(WORK_DIR)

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

proc stop {name text} {
  report 0 $name $text
  finish
}

proc read_file {path} {
  if {![file exists $path]} {
    stop "input" "$path is missing"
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

# STATE CELLS
# Every RVT model of the kit by its base name: flop with the clock and data
# nets of the primitive that holds its state and the pin that shows it, gate
# for a clock gate, other for any other cell that holds state.
proc state_cells {model_dir} {
  set cells [dict create]
  foreach path [glob -directory $model_dir asap7sc7p5t_*_RVT_*.v] {
    set base ""
    foreach line [split [read_file $path] "\n"] {
      if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\M} $line -> base]} {
        set primitives {}
        set buffers [dict create]
      } elseif {$base eq ""} {
        continue
      } elseif {[regexp {^\s*(altos_\w+)\s*\(([^)]*)\)\s*;} $line -> primitive arguments]} {
        if {![string match *_err $primitive]} {
          lappend primitives [list $primitive [regexp -all -inline {\w+} $arguments]]
        }
      } elseif {[regexp {^\s*buf\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;} $line -> pin source]} {
        dict set buffers $source $pin
      } elseif {[regexp {^\s*endmodule} $line]} {
        if {[llength $primitives] == 1 && [lindex $primitives 0 0] eq "altos_dff"} {
          lassign [lindex $primitives 0 1] state notifier clock data
          set pin [expr {[dict exists $buffers $state] ? [dict get $buffers $state] : ""}]
          if {$pin in {Q QN}} {
            dict set cells $base [list flop $clock $data $pin]
          } else {
            dict set cells $base [list other]
          }
        } elseif {[string match ICG* $base]} {
          dict set cells $base [list gate]
        } elseif {[llength $primitives]} {
          dict set cells $base [list other]
        }
        set base ""
      }
    }
  }
  return $cells
}

# FILES
# The flops of the netlist get their state through their own state
# primitive: its clock and data nets are forced, the clock rises, and both
# are released while adc_clk is low.
if {$step eq "files"} {
  source flow/lib/kit.tcl
  file mkdir $work_dir
  set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]
  set netlist $::env(BUILD)/slice_group$suffix/$::env(STAGE).v
  set model_dir $kit_dir/verilog/stdcell
  set cells [state_cells $model_dir]
  if {![dict size $cells]} {
    stop "input" "no cell model in $model_dir holds state"
  }

  set flops {}
  set others [dict create]
  foreach {match base vt name} [regexp -all -inline -line \
      {^\s*([A-Za-z_]\w*)_ASAP7_75t_(R|L|SL)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} [read_file $netlist]] {
    if {![dict exists $cells $base]} continue
    set record [dict get $cells $base]
    switch [lindex $record 0] {
      flop {
        lassign $record kind clock data pin
        set instance [expr {[string index $name 0] eq "\\" ? "dut.$name " : "dut.$name"}]
        set inside [expr {$vt eq "R" ? $instance : "$instance.rvt"}]
        lappend flops [list $inside.$clock $inside.$data $instance.$pin [expr {$pin eq "QN"}]]
      }
      other {
        dict incr others ${base}_ASAP7_75t_$vt
      }
    }
  }
  if {[dict size $others]} {
    set names [lmap {master count} $others { format "%s (%d)" $master $count }]
    stop "flops" "$netlist holds cells whose state the bench cannot set: [join $names {, }]"
  }
  if {![llength $flops]} {
    stop "flops" "$netlist holds no flops"
  }

  set count [llength $flops]
  set text "localparam int FLOPS = $count;\nbit \[FLOPS-1:0\] start_state;\n\n"
  append text "task set_start_state();\n"
  foreach flop $flops {
    append text "  force [lindex $flop 0] = 1'b0;\n"
  }
  set index 0
  foreach flop $flops {
    lassign $flop clock data pin inverted
    append text "  force $data = [expr {$inverted ? "~" : ""}]start_state\[$index\];\n"
    incr index
  }
  append text "  #0.01;\n"
  foreach flop $flops {
    append text "  force [lindex $flop 0] = 1'b1;\n"
  }
  append text "  #0.01;\n"
  foreach flop $flops {
    append text "  release [lindex $flop 0];\n  release [lindex $flop 1];\n"
  }
  append text "endtask\n\nfunction automatic int wrong_start_state();\n  int wrong = 0;\n"
  set index 0
  foreach flop $flops {
    lassign $flop clock data pin inverted
    append text "  wrong += [lindex $flop 2] !== [expr {$inverted ? "~" : ""}]start_state\[$index\];\n"
    incr index
  }
  append text "  return wrong;\nendfunction\n"
  write_file $work_dir/part_reset_flops.svh $text

  set files [list tb/part_reset_tb.sv +incdir+$work_dir $netlist "-v $::env(CELL_MODELS)"]
  foreach model [glob -directory $model_dir asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend files "-v $model"
  }
  write_file $work_dir/files.f "[join $files "\n"]\n"
  puts "part reset: $count flops of $netlist"
  exit 0
}

# RESULTS
lassign [lrange $argv 1 end] log status
set text [read_file $log]
if {$status != 0 || ![regexp -line {^PART RESET DONE$} $text]} {
  stop "simulation" "it ended with status $status before the bench finished (see $log)"
}

if {![regexp -line {^MOVE slot (\d+) slice (\d+)$} $text -> moved_slot moved_slice]} {
  stop "simulation" "the bench printed no map swap (see $log)"
}

set starts {random "random start" ones "all-ones start"}
foreach {start label} $starts {
  if {![regexp -line "^STATE $start flops (\\d+) wrong (\\d+)\$" $text -> flops flops_wrong]} {
    report 0 "$label flops" "the bench printed no count of them"
  } elseif {$flops_wrong > 0} {
    report 0 "$label flops" "$flops_wrong of $flops flops do not hold the state set into them"
  } else {
    report 1 "$label flops" "all $flops flops hold the state set into them before the first edge"
  }

  foreach phase {reset swap reset_after_swap} {
    set name "$label [string map {_ { }} $phase]"
    if {![regexp -line "^PHASE $start $phase compared (\\d+) wrong (\\d+) stale (\\d+) on_own (\\d+) on_moved (\\d+)\$" \
        $text -> compared wrong stale on_own on_moved]} {
      report 0 $name "the bench printed no result for it"
      continue
    }
    if {$wrong > 0} {
      set first ""
      if {[regexp -line "^FIRST $start $phase edge (\\d+) slot (\\d+) got (\\S+) expected (\\S+) slice (\\d+)\$" \
          $text -> edge slot got expected slice]} {
        set first "; first slot $slot after edge $edge shows $got where slice $slice gave $expected"
      }
      report 0 $name "$wrong of $compared slot samples wrong, $stale of them with stale bits ORed in$first"
      continue
    }
    switch $phase {
      reset {
        report [expr {$compared > 0}] $name \
          "every slot carries its own slice's sample after three reset edges ($compared samples)"
      }
      swap {
        if {$on_moved == 0} {
          report 0 $name "slot $moved_slot never carried slice $moved_slice ($compared samples)"
        } else {
          report 1 $name "slot $moved_slot follows slice $moved_slice in $on_moved samples,\
            and every slot matches ($compared samples)"
        }
      }
      reset_after_swap {
        if {$on_own == 0} {
          report 0 $name "slot $moved_slot never returned to slice $moved_slot ($compared samples)"
        } else {
          report 1 $name "slot $moved_slot returns to slice $moved_slot with no bits of slice $moved_slice\
            in $on_own samples,\
            and every slot matches ($compared samples)"
        }
      }
    }
  }
}
finish
