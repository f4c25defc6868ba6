lassign $argv fault source_dir target_dir stage chain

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

set netlist [read_file $source_dir/$stage.v]
set record [read_file $source_dir/scan_chains.txt]

# Flops of the chain in order, as the record lists them
set names {}
set inside 0
foreach line [split $record "\n"] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set inside [expr {$number == $chain}]
  } elseif {$inside && [regexp {^\s+[01] (\S+)$} $line -> name]} {
    lappend names $name
  }
}
if {[llength $names] < 300} {
  puts stderr "chain $chain lists [llength $names] flops, too few for the faults"
  exit 1
}

# Range of the text between the parentheses of a flop's SI connection
proc scan_input {name} {
  global netlist
  set pattern "\n\\s*SDF\\w+\\s+\\\\[string map {[ \\[ ] \\] . \\. $ \\$} $name]\\s"
  if {![regexp -indices $pattern $netlist match]} {
    puts stderr "no flop $name in the netlist"
    exit 1
  }
  set start [lindex $match 0]
  set end [string first ";" $netlist $start]
  set pin [string first ".SI(" $netlist $start]
  if {$pin < 0 || $pin > $end} {
    puts stderr "$name has no SI connection"
    exit 1
  }
  set open [expr {$pin + 4}]
  set close [string first ")" $netlist $open]
  return [list $open [expr {$close - 1}]]
}

switch $fault {
  swap {
    # The scan inputs of flops 100 and 200 trade places, which closes flops
    # 100 to 199 into a loop and shortens the chain by 100.
    lassign [scan_input [lindex $names 100]] first_start first_end
    lassign [scan_input [lindex $names 200]] second_start second_end
    set first [string range $netlist $first_start $first_end]
    set second [string range $netlist $second_start $second_end]
    if {$first_start < $second_start} {
      set netlist [string replace $netlist $second_start $second_end $first]
      set netlist [string replace $netlist $first_start $first_end $second]
    } else {
      set netlist [string replace $netlist $first_start $first_end $second]
      set netlist [string replace $netlist $second_start $second_end $first]
    }
  }
  break {
    # The middle flop loses its scan input.
    lassign [scan_input [lindex $names [expr {[llength $names] / 2}]]] start end
    set netlist [string replace $netlist $start $end ""]
  }
  polarity {
    # The netlist stays good, and the record gives flop 10 the wrong polarity.
    set lines {}
    set inside 0
    foreach line [split $record "\n"] {
      if {[regexp {^chain (\d+) } $line -> number]} {
        set inside [expr {$number == $chain}]
      } elseif {$inside && [regexp {^(\s+)([01]) (\S+)$} $line -> indent polarity name] && $name eq [lindex $names 10]} {
        set line "$indent[expr {1 - $polarity}] $name"
      }
      lappend lines $line
    }
    set record [join $lines "\n"]
  }
  default {
    puts stderr "unknown fault $fault"
    exit 1
  }
}

file mkdir $target_dir
write_file $target_dir/$stage.v $netlist
write_file $target_dir/scan_chains.txt $record
