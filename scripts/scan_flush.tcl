package require json

lassign $argv step log status
set level $::env(LEVEL)
set build $::env(BUILD)
# A variant's levels lie in build folders with its suffix.
set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]
set stage $::env(STAGE)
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

# Chains of one scan_chains.txt as a dict: number -> {clock names polarities}
proc read_chains {path} {
  set chains [dict create]
  set number ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
      dict set chains $number [list $clock {} {}]
    } elseif {$number ne "" && [regexp {^\s+([01]) (\S+)$} $line -> polarity name]} {
      lassign [dict get $chains $number] clock names polarities
      dict set chains $number [list $clock [lappend names $name] [lappend polarities $polarity]]
    } elseif {[string trim $line] ne ""} {
      stop "input" "$path has a line that is not understood: $line"
    }
  }
  dict for {number chain} $chains {
    if {[llength [lindex $chain 1]] == 0} {
      stop "input" "$path lists no flops on chain $number"
    }
  }
  return $chains
}

if {$step eq "prepare"} {
  file mkdir $work_dir

  # EXPECTED CHAINS
  # Each port chain is listed with its clock, the instance that holds it (empty
  # for the level's own) and that instance's chain number.
  set expected [dict create]
  dict for {number chain} [read_chains $build/$level$suffix/scan_chains.txt] {
    dict set expected $number [list [lindex $chain 0] "" $number {*}[lrange $chain 1 2]]
  }

  # Partition chains follow the scan_in slices that the level's RTL gives each
  # instance.
  set rtl [read_file $::env(RTL_DIR)/$level.v]
  regsub -all {//[^\n]*} $rtl {} rtl
  set partition_netlists {}
  foreach module $::env(BLACKBOXES) {
    set found 0
    foreach {match instance ports} [regexp -all -inline "\\m$module\\s+(\\w+)\\s*\\((\[^;\]*)\\)\\s*;" $rtl] {
      if {![regexp {\.scan_in\s*\(\s*scan_in\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*\)} $ports -> high low]} {
        stop "input" "$instance in $::env(RTL_DIR)/$level.v takes no slice of scan_in"
      }
      set chains [read_chains $build/$module$suffix/scan_chains.txt]
      if {[dict size $chains] != $high - $low + 1} {
        stop "input" "$instance takes scan_in\[$high:$low\], but $module has [dict size $chains] chains"
      }
      dict for {number chain} $chains {
        if {[dict exists $expected [expr {$low + $number}]]} {
          stop "input" "scan_in\[[expr {$low + $number}]\] is listed for $instance and for another chain"
        }
        dict set expected [expr {$low + $number}] [list [lindex $chain 0] $instance $number {*}[lrange $chain 1 2]]
      }
      set found 1
    }
    if {!$found} {
      stop "input" "$::env(RTL_DIR)/$level.v has no instance of $module"
    }
    lappend partition_netlists $build/$module$suffix/$stage.v
  }

  # PORTS
  set netlist $build/$level$suffix/$stage.v
  set text [read_file $netlist]
  if {![regexp -indices "\\mmodule\\s+$level\\s*\\(" $text start]} {
    stop "input" "$netlist has no module $level"
  }
  set body [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 0]]]
  set ports {}
  foreach {match direction range names} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $body] {
    foreach name [split $names ","] {
      lappend ports [list $direction [string trim $name] $range]
    }
  }

  set design [json::json2dict [read_file $::env(DESIGN_FILE)]]
  set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]
  set resets {}
  set reset_list [list [dict get $design reset]]
  if {[dict exists $design more_resets]} {
    lappend reset_list {*}[dict get $design more_resets]
  }
  foreach reset $reset_list {
    if {$reset eq "null"} continue
    lappend resets [dict get $reset port] [expr {[dict get $reset active] eq "low" ? "1'b1" : "1'b0"}]
  }

  set chain_count 0
  foreach port $ports {
    lassign $port direction name range
    if {$name eq "scan_in" && [regexp {\[(\d+):0\]} $range -> high]} {
      set chain_count [expr {$high + 1}]
    }
  }
  if {$chain_count == 0} {
    stop "input" "$level has no scan_in bus in $netlist"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $expected $chain]} {
      stop "input" "no flops are listed for scan_in\[$chain\] of $level"
    }
  }

  # STREAMS
  # A walking one and a walking zero lead, random bits follow. Every bit that
  # enters a chain of length L must leave it L cycles later, so the stream runs
  # twice the longest chain and a margin.
  set longest [tcl::mathfunc::max {*}[lmap chain [dict values $expected] { llength [lindex $chain 3] }]]
  set cycles [expr {2 * $longest + 64}]
  expr {srand(7)}
  set streams {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bits 0000100011110111
    while {[string length $bits] < $cycles} {
      append bits [expr {int(rand() * 2)}]
    }
    lappend streams $bits
  }

  # BENCH SIZES
  set sizes "localparam int CHAINS = $chain_count;\nlocalparam int CYCLES = $cycles;\n"
  append sizes "localparam logic \[CHAINS-1:0\] STREAM \[CYCLES\] = '\{\n"
  set words {}
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word ""
    for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
      append word [string index [lindex $streams $chain] $cycle]
    }
    lappend words "  $chain_count'b$word"
  }
  append sizes [join $words ",\n"] "\n\};\n"
  write_file $work_dir/scan_flush_sizes.svh $sizes

  # DESIGN UNDER TEST
  # Every clock runs at the shift clock, resets are held released and every
  # other input is 0.
  set connections {}
  foreach port $ports {
    lassign $port direction name range
    if {$name in $clocks} {
      lappend connections ".$name\(shift_clock\)"
    } elseif {[dict exists $resets $name]} {
      lappend connections ".$name\([dict get $resets $name]\)"
    } elseif {$name eq "scan_en"} {
      lappend connections ".scan_en\(1'b1\)"
    } elseif {$name in {scan_in scan_out}} {
      lappend connections ".$name\($name\)"
    } elseif {$direction eq "input"} {
      lappend connections ".$name\('0\)"
    } else {
      lappend connections ".$name\(\)"
    }
  }
  set design_text "$level dut (\n  [join $connections ",\n  "]\n);\n\n"
  append design_text "task automatic print_cells();\n"
  dict for {chain record} [lsort -integer -stride 2 $expected] {
    lassign $record clock instance number names
    set prefix [expr {$instance eq "" ? "dut" : "dut.$instance"}]
    set cells [lmap name $names { format {%s.\%s .QN} $prefix $name }]
    append design_text "  \$display(\"CELLS $chain %b\", \{\n    [join $cells ",\n    "]\});\n"
  }
  append design_text "endtask\n"
  write_file $work_dir/scan_flush_design.svh $design_text

  # FILES
  source flow/lib/kit.tcl
  set files [list tb/scan_flush_tb.sv +incdir+$work_dir {*}$partition_netlists $netlist]
  foreach model $::env(MACRO_MODELS) {
    lappend files $model
  }
  lappend files "-v $::env(CELL_MODELS)"
  foreach model [glob -directory $kit_dir/verilog/stdcell asap7sc7p5t_*_RVT_*.v empty.v] {
    lappend files "-v $model"
  }
  write_file $work_dir/files.f "[join $files "\n"]\n"

  write_file $work_dir/expected.tcl [list set expected $expected]\n[list set streams $streams]\n
  puts "scan flush: $chain_count chains of up to $longest flops, $cycles shift cycles"
  exit 0
}

# RESULTS
source $work_dir/expected.tcl
set text [read_file $log]
if {$status != 0 || ![regexp -line {^SCAN FLUSH DONE$} $text]} {
  stop "simulation" "it ended with status $status before the chains were read out (see $log)"
}
set outputs [dict create]
set cells [dict create]
foreach {match kind chain bits} [regexp -all -inline -line {^(OUT|CELLS) (\d+) (\S+)$} $text] {
  if {$kind eq "OUT"} {
    dict set outputs $chain $bits
  } else {
    dict set cells $chain $bits
  }
}

dict for {chain record} [lsort -integer -stride 2 $expected] {
  lassign $record clock instance number names polarities
  set length [llength $names]
  set name "chain $chain on $clock"
  if {$instance ne ""} {
    append name " ($instance chain $number)"
  }
  if {![dict exists $outputs $chain] || ![dict exists $cells $chain]} {
    report 0 $name "the simulation printed no trace of it"
    continue
  }
  set stream [lindex $streams $chain]
  set output [dict get $outputs $chain]
  set cycles [string length $stream]
  if {[string length $output] != $cycles || [string length [dict get $cells $chain]] != $length} {
    report 0 $name "its trace has the wrong length"
    continue
  }

  # The output of cycle n must equal the input of cycle n - length.
  set shifted [string range $output $length end]
  set sent [string range $stream 0 end-$length]
  if {$shifted ne $sent} {
    set seen ""
    for {set delay 0} {$delay <= $cycles - 64} {incr delay} {
      set window [string range $output $delay end]
      set source [string range $stream 0 end-$delay]
      if {$window eq $source} {
        set seen "the stream arrives after $delay cycles"
      } elseif {$window eq [string map {0 1 1 0} $source]} {
        set seen "the stream arrives inverted after $delay cycles"
      }
      if {$seen ne ""} break
    }
    if {$seen eq ""} {
      set unknown [regexp -all {[xz]} $shifted]
      set seen "the stream never arrives at scan_out\[$chain\] ($unknown of [string length $shifted] bits unknown)"
    }
    report 0 $name "$length flops listed, $seen"
    continue
  }

  # After the last edge flop k holds the input of cycle (last - k) in its
  # listed polarity, and QN shows the complement.
  set wrong {}
  set held [dict get $cells $chain]
  for {set index 0} {$index < $length} {incr index} {
    set bit [string index $stream end-$index]
    set expected_qn [expr {1 - ($bit ^ [lindex $polarities $index])}]
    if {[string index $held $index] ne $expected_qn} {
      lappend wrong "[lindex $names $index] (flop $index)"
    }
  }
  if {[llength $wrong]} {
    set text "the stream arrives after $length cycles, but [lindex $wrong 0] holds another bit than scan_chains.txt gives"
    if {[llength $wrong] > 1} {
      append text ", and [expr {[llength $wrong] - 1}] more flops do too"
    }
    report 0 $name $text
    continue
  }
  report 1 $name "$length flops, the stream arrives after $length cycles and every flop holds its listed bit"
}
finish
