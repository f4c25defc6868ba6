lassign $argv level build_dir out_dir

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

set text [read_file $build_dir/3_place.def]
set settings [read_file flow/$level/setup.tcl]
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top

# Names as the DEF writes them, and as a pattern
proc def_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pattern_name {name} {
  return [string map {[ \\[ ] \\] . \\. $ \\$ \\ \\\\} $name]
}

proc pin_pattern {name} {
  return [format {(\n    - %s \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER )(\S+)( [^\n]*\n\s*\+ FIXED \( )(-?\d+) (-?\d+)( \))} \
            [pattern_name $name]]
}

# Layer and location of a port
proc pin {name} {
  global text
  if {![regexp [pin_pattern $name] $text -> head layer middle x y tail]} {
    error "no port $name"
  }
  return [list $layer $x $y]
}

proc move_pin {name layer x y} {
  global text
  regsub [pin_pattern $name] $text "\\1$layer\\3$x $y\\6" text
}

proc swap_pins {first second} {
  set a [pin $first]
  set b [pin $second]
  move_pin $first [lindex $a 0] {*}[lrange $b 1 2]
  move_pin $second [lindex $b 0] {*}[lrange $a 1 2]
}

# Location of a component
proc component {name} {
  global text
  if {![regexp [format {\n    - %s \S+ \+ \S+ \( (-?\d+) (-?\d+) \)} [pattern_name $name]] $text -> x y]} {
    error "no component $name"
  }
  return [list $x $y]
}

# Flops of each chain in order, from the flow's record
proc chains {} {
  global build_dir
  set order {}
  foreach line [split [read_file $build_dir/scan_chains.txt] "\n"] {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {[regexp {^\s+[01] (\S+)} $line -> flop]} {
      dict lappend order $chain $flop
    }
  }
  return $order
}

switch $level {
  slice_group - slice_group_ns {
    if {$level eq "slice_group"} {
      # ADC PIN ON THE NORTH EDGE
      move_pin {adc_data[5]} M4 [expr {($die_left + $die_right) / 2}] [expr {$die_top - 12}]
    } else {
      # ADC PIN AND SLOT PIN ON THE EAST-WEST SIDES
      # The pin shapes are 24 nm wide, so a centre 12 nm in from the die edge
      # puts the pin on it.
      lassign [pin {adc_data[5]}] layer
      move_pin {adc_data[5]} $layer [expr {$die_left + 12}] [expr {($die_bottom + $die_top) / 2}]
      lassign [pin {slot_data[100]}] layer
      move_pin {slot_data[100]} $layer [expr {$die_right - 12}] [expr {($die_bottom + $die_top) / 2}]
    }

    # TWO SLICES SWAPPED
    swap_pins {adc_data[0]} {adc_data[181]}

    # PIN ABOVE THE ROUTING LAYERS
    # The north-south group's pins lie on M5, so its setting is raised to M6
    # below, where the east-west one is lowered to M4. A lower setting would
    # put every pin out of range.
    set above [expr {$level eq "slice_group" ? "M6" : "M7"}]
    lassign [pin cfg_write] layer x y
    move_pin cfg_write $above $x $y

    # SCAN LINK CUT IN CHAIN 2
    set order [chains]
    set flop [def_name [lindex [dict get $order 2] 20]]
    set link [string first "( $flop SI )" $text [string first "\nNETS " $text]]
    set text [string replace $text [expr {$link - 1}] [expr {$link + [string length "( $flop SI )"] - 1}] ""]

    # FIVE FLOPS LEFT OUT OF CHAIN 1
    set skipped [def_name [lindex [dict get $order 1] 30]]
    set resumed [def_name [lindex [dict get $order 1] 35]]
    set nets [string first "\nNETS " $text]
    set link [string first " ( $resumed SI )" $text $nets]
    set text [string replace $text $link [expr {$link + [string length " ( $resumed SI )"] - 1}] ""]
    set link [string first "( $skipped SI )" $text $nets]
    set text [string replace $text $link [expr {$link + [string length "( $skipped SI )"] - 1}] "( $resumed SI )"]

    # CHAIN 3 ENDS ON A SYNCHRONIZER
    set last [def_name [lindex [dict get $order 3] end]]
    set text [string map [list "- $last " "- u_sync.stage1_flop " "( $last " "( u_sync.stage1_flop "] $text]

    # STRAP ABOVE THE SUPPLY LAYERS
    regsub {\n(\s+)NEW M5 (\d+) \+ SHAPE STRIPE} $text "\n\\1NEW M6 \\2 + SHAPE STRIPE" text

    # CORE TEN PERCENT SMALLER
    set rows [regexp -all -inline {\nROW [^\n]*} $text]
    foreach row [lrange $rows [expr {[llength $rows] * 9 / 10}] end] {
      set text [string map [list $row ""] $text]
    }

    # SETTING OFF THE LIMIT
    # The north-south settings take the layer from the east-west ones, so the
    # setting is added after them.
    if {$level eq "slice_group"} {
      regsub -line {^set max_routing_layer .*$} $settings {set max_routing_layer M4} settings
    } else {
      append settings "\nset max_routing_layer M6\n"
    }
  }
  corner_turn - corner_turn_ns {
    # MACRO TURNED AWAY FROM THE CHANNEL
    if {![regsub {(\n    - u_band0\.u_bank0\.u_macro \S+ \+ \S+ \( -?\d+ -?\d+ \) )\S+ ;} $text {\1N ;} text]} {
      error "no macro u_band0.u_bank0.u_macro"
    }

    # CELL IN A MACRO HALO
    lassign [component u_band1.u_bank0.u_macro] x y
    set location "( [expr {$x - 540}] [expr {$y + 2160}] ) N"
    if {![regsub {(\n    - [^\n]* \+ PLACED )\( -?\d+ -?\d+ \) \S+ ;} $text "\\1$location ;" text]} {
      error "no placed cell"
    }

    # SLOT BITS IN EACH OTHER'S BAND
    swap_pins {slot_data0[0]} {slot_data0[174]}

    if {$level eq "corner_turn"} {
      # SLOT BITS OF TWO BUSES SWAPPED
      # Both lie in band 0 with nine pins between them, so only the pin table
      # sees the swap.
      swap_pins {slot_data0[3]} {slot_data2[89]}
    } else {
      # SLOT PIN ON THE WEST EDGE
      lassign [pin {slot_data1[10]}] layer
      move_pin {slot_data1[10]} $layer [expr {$die_left + 12}] [expr {($die_bottom + $die_top) / 2}]

      # FIRST DATA BITS OF ENGINES 0 AND 3 SWAPPED
      swap_pins {mlse0_data[0]} {mlse3_data[0]}
    }
  }
}

file mkdir $out_dir
write_file $out_dir/3_place.def $text
write_file $out_dir/setup.tcl $settings
