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

# PORT FLOPS
# Each probe by the register it reads in the RTL, single bits and buses
set single_probes {
  REQUEST    request
  READY      u_ready_sync.stage2
  ACK        u_ack_sync.stage2
  HELD_WRITE held_write
}
set bus_probes {
  HELD_ADDR  held_addr
  HELD_WDATA held_wdata
}

# Every cell instance of the port by its register's name, with the expression
# that reads the register's value from the cell's output pin
proc port_flops {netlist} {
  set flops [dict create]
  foreach statement [split [read_file $netlist] ";"] {
    if {![regexp {^\s*[A-Za-z_]\w*\s+(\\u_port\.\S+)\s*\((.*)\)\s*$} $statement -> name pins]} continue
    regsub {\$[^$]*$} [string range $name [string length {\u_port.}] end] {} register
    if {[regexp {\.QN\s*\(} $pins]} {
      dict set flops $register "~dut.$name .QN"
    } elseif {[regexp {\.Q\s*\(} $pins]} {
      dict set flops $register "dut.$name .Q"
    }
  }
  return $flops
}

# FILES
# The top's netlist with the partitions' RTL and the register file model. The
# partitions hold no part of the register port, and their RTL compiles and
# runs far faster than their netlists.
if {$step eq "files"} {
  source flow/lib/kit.tcl
  file mkdir $work_dir
  set netlist $::env(NETLIST)
  set rtl_dir $::env(RTL_DIR)
  if {![file exists $netlist]} {
    stop "netlist" "$netlist is missing"
  }

  set flops [port_flops $netlist]
  set text ""
  foreach {macro register} $single_probes {
    if {![dict exists $flops $register]} {
      stop "probes" "$netlist has no flop of u_port.$register"
    }
    append text "`define PORT_$macro ([dict get $flops $register])\n"
  }
  foreach {macro register} $bus_probes {
    set bits {}
    for {set bit 0} {[dict exists $flops "$register\[$bit\]"]} {incr bit} {
      set bits [linsert $bits 0 [dict get $flops "$register\[$bit\]"]]
    }
    if {![llength $bits]} {
      stop "probes" "$netlist has no flop of u_port.$register"
    }
    set all [llength [dict keys $flops "$register\\\[*"]]
    if {$all != [llength $bits]} {
      stop "probes" "$netlist has $all flops of u_port.$register, but only bits 0 to [expr {[llength $bits] - 1}] in a row"
    }
    append text "`define PORT_$macro {[join $bits {, }]}\n"
    append text "`define PORT_${macro}_BITS [llength $bits]\n"
  }
  write_file $work_dir/port_probes.svh $text

  set files [list tb/port_edge_tb.sv +incdir+$work_dir +incdir+$rtl_dir $netlist]
  foreach partition {slice_group corner_turn} {
    foreach path [exec [info nameofexecutable] scripts/rtl_files.tcl $partition {} $rtl_dir] {
      if {![string match *.vh $path] && $path ni $files} {
        lappend files $path
      }
    }
  }
  lappend files {*}$::env(MACRO_MODELS) "-v $::env(CELL_MODELS)"
  foreach model [glob -directory $kit_dir/verilog/stdcell asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend files "-v $model"
  }
  write_file $work_dir/files.f "[join $files "\n"]\n"
  puts "port edge: probes of [dict size $flops] port flops of $netlist"
  exit 0
}

# RESULTS
# The run's name, its log and the simulator's exit status
lassign [lrange $argv 1 end] run log status
if {$run eq "" || $log eq "" || $status eq ""} {
  stop "runs" "no run to judge"
}
if {![file exists $log]} {
  stop "$run simulation" "$log is missing"
}
set text [read_file $log]
if {$status != 0 || ![regexp -line {^PORT EDGE DONE$} $text]} {
  stop "$run simulation" "it ended with status $status before the bench finished (see $log)"
}

if {![regexp -line {^ACCESSES (\d+) (\d+)$} $text -> done lost]} {
  report 0 "$run accesses" "the bench printed no count of register accesses"
} elseif {$lost > 0 || $done == 0} {
  report 0 "$run accesses" "$lost of [expr {$done + $lost}] accesses outside the reset edges were never acknowledged"
} else {
  report 1 "$run accesses" "all $done accesses outside the reset edges were acknowledged"
}

# WRITE ROUNDS
# A is a write in the first round and a read in the second, B a write in both.
foreach round {after_write after_read} {
  set name "$run write [string map {_ { }} $round]"
  if {![regexp -line "^WRITE $round ACCESSES a (\\S+) (\\S+) (\\S+) b (\\S+) (\\S+) (\\S+)\$" $text -> \
      a_write a_addr a_wdata b_write b_addr b_wdata]} {
    report 0 "$name edge" "the bench printed no accesses A and B"
    report 0 "$name held access" "the bench printed no accesses A and B"
    continue
  }
  if {![regexp -line "^WRITE $round EDGE R at (\\S+) ns request (\\S+)\$" $text -> edge_time request]} {
    report 0 "$name edge" "the bench printed no edge R"
  } elseif {$request eq "0"} {
    report 0 "$name edge" "the request flop is known 0 after edge R at $edge_time ns, so the reset missed the edge\
      that accepts B"
  } else {
    report 1 "$name edge" "the request flop reads $request after edge R at $edge_time ns, where reg_rst_n turned\
      unknown just before the edge that accepts B"
  }

  if {![regexp -line "^WRITE $round HELD edges (\\d+) checked (\\d+) a (\\d+) b (\\d+) wrong (\\d+)\$" $text -> \
      edges checked as_a as_b wrong]} {
    report 0 "$name held access" "the bench printed no result for it"
  } elseif {$checked == 0} {
    report 0 "$name held access" "the request flop was known 0 at all $edges edges from R on, so nothing was checked"
  } elseif {$wrong > 0} {
    set first ""
    if {[regexp -line "^WRITE $round FIRST edge (\\d+) write (\\S+) addr (\\S+) wdata (\\S+)\$" $text -> \
        edge write addr wdata]} {
      set first ", first after edge R+$edge with write $write, address $addr, data $wdata"
    }
    report 0 "$name held access" "the held access is neither A (write $a_write, address $a_addr, data $a_wdata)\
      nor B (write $b_write, address $b_addr, data $b_wdata) as a whole at $wrong of $checked edges\
      at which the request may be 1$first"
  } else {
    report 1 "$name held access" "whole A at $as_a and whole B at $as_b of the $checked edges from R on\
      at which the request may be 1"
  }
}

# READ PHASE
if {![regexp -line {^READ VALUES first (\S+) second (\S+)$} $text -> first_value second_value]} {
  report 0 "$run read values" "the bench printed no clean reads"
} elseif {[string match -nocase *x* "$first_value$second_value"] || \
    [string match -nocase *z* "$first_value$second_value"]} {
  report 0 "$run read values" "a clean read returned unknown bits ($first_value, $second_value)"
} elseif {[scan $first_value %x] == [scan $second_value %x]} {
  report 0 "$run read values" "both reads returned $first_value, so a mix of their bits cannot show"
} else {
  set differ [expr {[scan $first_value %x] ^ [scan $second_value %x]}]
  set bits 0
  while {$differ} {
    incr bits [expr {$differ & 1}]
    set differ [expr {$differ >> 1}]
  }
  report 1 "$run read values" "the first read returns $first_value and the second $second_value, $bits bits apart"
}

if {![regexp -line {^READ EDGE E at (\S+) ns ack (\S+)$} $text -> edge_time ack]} {
  report 0 "$run read edge" "the bench printed no completing edge"
} elseif {$ack eq "0"} {
  report 0 "$run read edge" "reg_ack is known 0 after edge E at $edge_time ns, so the reset missed the edge that\
    completes the read"
} else {
  report 1 "$run read edge" "reg_ack reads $ack after edge E at $edge_time ns, where reg_rst_n turned unknown just\
    before the edge that completes the second read"
}

if {![regexp -line {^READ DATA edges (\d+) checked (\d+) unknown (\d+)$} $text -> edges checked unknown]} {
  report 0 "$run read data" "the bench printed no result for it"
} elseif {$checked == 0} {
  report 0 "$run read data" "reg_ack was known 0 at all $edges edges from E on, so nothing was checked"
} elseif {$unknown > 0} {
  set first ""
  if {[regexp -line {^READ FIRST edge (\d+) ack (\S+) rdata (\S+)$} $text -> edge ack rdata]} {
    set first ", first after edge E+$edge with reg_ack $ack and reg_rdata $rdata"
  }
  report 0 "$run read data" "reg_rdata has unknown bits at $unknown of $checked edges at which reg_ack may be 1$first"
} else {
  report 1 "$run read data" "reg_rdata is known at all $checked edges from E on at which reg_ack may be 1"
}
finish
