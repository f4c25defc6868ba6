set pin_edges {west east north south inside}

# PINS ALONG THE EDGES
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [join [lsort -unique -dictionary $layers] /]
}

# Signal pins of a block as {edge name layer position}, in order along each
# edge. West and east edges run from the north end, north and south edges from
# the west end. Positions are the pin centres in um.
proc edge_pins {block} {
  global pin_edges
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach edge $pin_edges {
    set on($edge) {}
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set edge [pin_edge $bterm $die]
    set box [$bterm getBBox]
    if {$edge in {west east}} {
      set position [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } else {
      set position [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
    lappend on($edge) [list $edge [$bterm getName] [pin_layer $bterm] [format %.3f $position]]
  }
  set pins {}
  foreach edge $pin_edges {
    set sorted [lsort -dictionary -index 1 $on($edge)]
    if {$edge in {west east}} {
      set sorted [lsort -real -decreasing -index 3 $sorted]
    } else {
      set sorted [lsort -real -increasing -index 3 $sorted]
    }
    lappend pins {*}$sorted
  }
  return $pins
}

proc bus_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name ""]
}

# ROWS
# A row holds pins that follow each other along one edge on one layer and
# take one bit of each of its buses in turn, every bus counting up or down by
# one. Most rows have a single bus. Rows are {edge number buses count from to
# layer}, with each bus written as name[first:last].
proc run_length {pins start period} {
  lassign [lindex $pins $start] edge name layer
  set steps {}
  set end [expr {$start + 1}]
  while {$end < [llength $pins]} {
    lassign [lindex $pins $end] pin_edge pin_name pin_layer
    if {$pin_edge ne $edge || $pin_layer ne $layer} break
    lassign [bus_bit $pin_name] bus bit
    if {$bit eq ""} break
    if {$end - $start >= $period} {
      lassign [bus_bit [lindex $pins $end-$period 1]] earlier_bus earlier_bit
      if {$bus ne $earlier_bus} break
      set step [expr {$bit - $earlier_bit}]
      if {abs($step) != 1 || ([dict exists $steps $bus] && [dict get $steps $bus] != $step)} break
      dict set steps $bus $step
    }
    incr end
  }
  return [expr {$end - $start}]
}

proc pin_rows {pins} {
  set rows {}
  set previous_edge ""
  set start 0
  while {$start < [llength $pins]} {
    lassign [lindex $pins $start] edge name layer from

    # Buses in turn, up to the first that comes round again
    set buses {}
    foreach pin [lrange $pins $start end] {
      lassign $pin pin_edge pin_name pin_layer
      lassign [bus_bit $pin_name] bus bit
      if {$pin_edge ne $edge || $pin_layer ne $layer || $bit eq "" || $bus in $buses} break
      lappend buses $bus
    }
    set period [llength $buses]
    set length 1
    if {$period > 0} {
      set length [run_length $pins $start $period]
    }
    if {$period > 1 && $length < 2 * $period} {
      set length [run_length $pins $start 1]
    }

    set ranges {}
    foreach pin [lrange $pins $start [expr {$start + $length - 1}]] {
      lassign [bus_bit [lindex $pin 1]] bus bit
      if {![dict exists $ranges $bus]} {
        dict set ranges $bus [list $bit $bit]
      }
      dict set ranges $bus [list [lindex [dict get $ranges $bus] 0] $bit]
    }
    set text {}
    dict for {bus range} $ranges {
      lassign $range first last
      if {$first eq ""} {
        lappend text $bus
      } elseif {$first == $last} {
        lappend text "$bus\[$first\]"
      } else {
        lappend text "$bus\[$first:$last\]"
      }
    }

    if {$edge ne $previous_edge} {
      set number 0
      set previous_edge $edge
    }
    incr number
    set to [lindex $pins [expr {$start + $length - 1}] 3]
    lappend rows [list $edge $number $text $length $from $to $layer]
    incr start $length
  }
  return $rows
}

# Pin names of a row in order
proc row_pins {row} {
  lassign $row edge number buses count
  set bits {}
  foreach item $buses {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> bus from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      set names {}
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
      lappend bits $names
    } else {
      lappend bits [list $item]
    }
  }
  set pins {}
  for {set turn 0} 1 {incr turn} {
    set before [llength $pins]
    foreach names $bits {
      if {$turn < [llength $names]} {
        lappend pins [lindex $names $turn]
      }
    }
    if {[llength $pins] == $before} break
  }
  if {[llength $pins] != $count} {
    error "the $edge row $number names [llength $pins] pins and counts $count"
  }
  return $pins
}

# TABLE
# Rows of one level as the document holds them, in the section titled with the
# level's name.
proc read_pin_rows {path level} {
  global pin_edges
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines $level]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
    error "$path has no section $level"
  }
  set rules 0
  set rows {}
  foreach line [lrange $lines $start+2 end] {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      incr rules
      if {$rules == 3} break
      continue
    }
    if {$rules != 2 || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields edge number
    lassign [lrange $fields end-3 end] count from to layer
    if {[llength $fields] < 7 || $edge ni $pin_edges || ![string is integer $number] || ![string is integer $count]
        || ![string is double $from] || ![string is double $to]} {
      error "$path, section $level: cannot read the row '$line'"
    }
    lappend rows [list $edge $number [lrange $fields 2 end-4] $count $from $to $layer]
  }
  if {$rules != 3 || [llength $rows] == 0} {
    error "$path, section $level: no complete table"
  }
  return $rows
}

# Names of a list that break the order of a reference list, found as those
# outside the longest subsequence that keeps the reference order
proc out_of_order {names reference} {
  set rank {}
  foreach name $reference {
    dict set rank $name [dict size $rank]
  }
  set names [lmap name $names {
    if {![dict exists $rank $name]} continue
    set name
  }]

  # Longest rising run of ranks, with each entry's predecessor in it
  set tails {}
  set previous {}
  foreach name $names {
    set value [dict get $rank $name]
    set low 0
    set high [llength $tails]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[dict get $rank [lindex $names [lindex $tails $middle]]] < $value} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    lappend previous [expr {$low > 0 ? [lindex $tails $low-1] : -1}]
    if {$low == [llength $tails]} {
      lappend tails [expr {[llength $previous] - 1}]
    } else {
      lset tails $low [expr {[llength $previous] - 1}]
    }
  }
  set kept {}
  for {set index [lindex $tails end]} {$index ne "" && $index >= 0} {set index [lindex $previous $index]} {
    dict set kept [lindex $names $index] 1
  }
  set present {}
  foreach name $names {
    dict set present $name 1
  }
  return [lmap name $reference {
    if {[dict exists $kept $name] || ![dict exists $present $name]} continue
    set name
  }]
}
