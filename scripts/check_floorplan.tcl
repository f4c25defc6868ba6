# Utilization targets of the specification, and the growth allowed at
# placement. The outline is sized at the target from the netlist after the
# scan swap, so placement may only add taps, port buffers and repair buffers,
# which come to 2 to 4 points. Below the target the outline is too large, and
# more than 5 points above it the netlist has outgrown the outline.
array set utilization_target {slice_group 0.52 corner_turn 0.50}
set utilization_growth 0.05

# Chains of one clock are split evenly, so their lengths differ by at most one
# flop per chain.
set chain_spread 4

set slice_bits 7
set group_slices 26

# PIN SIDES
# One table per variant. The first pattern that matches a port gives its edge.
# Ports of an edge are ordered from its north end in the east-west layout and
# from its west end in the north-south one.
set pin_sides {
  ew {
    slice_group {adc_data* west * east}
    corner_turn {slot_data* west frame_start west rst_n west adc_clk west scan_* west mlse* east}
    xbar_top    {adc_group* west adc_clk west adc_rst_n west mlse* east reg_* north scan_* north}
  }
  ns {
    slice_group {adc_data* south * north}
    corner_turn {slot_data* south frame_start south rst_n south adc_clk south scan_* south mlse* north}
    xbar_top    {adc_group* south adc_clk south adc_rst_n south mlse* north reg_* west scan_* west}
  }
}
set order_from {ew north ns west}

# Pins are fixed in the floorplan and no later stage moves them, so a row end
# may differ from the table only by its rounding. The slack is about a tenth of
# the M4 pitch (0.048 um), so a row end moved by one track fails.
source scripts/pin_table.tcl
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pin_order.rst"}]
set pin_table_slack 0.005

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

# First few entries of a list of offenders
proc first {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text " and [expr {[llength $items] - $count}] more"
  }
  return $text
}

# A value of a table in the locked limits. A variant without limits of its
# own is held to its module's.
proc limit {section key} {
  global level module
  set path signoff/$level.limits.toml
  if {![file exists $path]} {
    set path signoff/$module.limits.toml
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> current]} continue
    if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"#\\s\]+)" $line -> value]} {
      return $value
    }
  }
  error "$path has no $key in \[$section\]"
}

# CELL QUERIES
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Flops with an asynchronous set or clear are the reset synchronizers, which
# have no scan twin.
proc is_synchronizer_flop {master} {
  foreach pin {RESETN SETN RESET SET} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A buffer or inverter: one signal input, one signal output
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $master]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst input]] == 1 && [llength [signal_pins $inst output]] == 1}]
}

# Input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && $clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_pins $inst input] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters. A plain flop counts as well where the net reaches its D pin
# through gates, one of which scan_en drives: a scan mux built from spare
# gates by a metal-only ECO.
proc scan_successors {net} {
  set found {}
  set visited {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current muxed
      if {[dict exists $visited $current]} continue
      dict set visited $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_flop $master]} {
          if {$muxed && $pin eq "D" && [$master findMTerm SI] eq "NULL"} {
            lappend found [list flop $inst]
          }
        } elseif {[is_repeater $inst]} {
          set output [[lindex [signal_pins $inst output] 0] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $muxed]
          }
        } elseif {![$master isBlock]} {
          set selected $muxed
          foreach input [signal_pins $inst input] {
            if {[$input getNet] ne "NULL" && [source_port [$input getNet]] eq "scan_en"} {
              set selected 1
            }
          }
          foreach output [signal_pins $inst output] {
            if {[$output getNet] ne "NULL" && $selected} {
              lappend next [list [$output getNet] 1]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc box_center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc box_center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Edge of the die that a port touches
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Ports grouped by an order key must run from the start of their edge in key
# order, every port of one key ahead of every port of the next.
proc check_order {name ports key_command label_command} {
  global variant order_from
  set from [dict get $order_from $variant]
  set span {}
  foreach bterm $ports {
    set key [{*}$key_command [$bterm getName]]
    set box [$bterm getBBox]
    set along [expr {$from eq "north" ? -[box_center_y $box] : [box_center_x $box]}]
    if {[dict exists $span $key]} {
      lassign [dict get $span $key] first last
      dict set span $key [list [expr {min($first, $along)}] [expr {max($last, $along)}]]
    } else {
      dict set span $key [list $along $along]
    }
  }
  set keys [lsort -integer [dict keys $span]]
  set misplaced {}
  foreach earlier [lrange $keys 0 end-1] later [lrange $keys 1 end] {
    if {[lindex [dict get $span $earlier] 1] >= [lindex [dict get $span $later] 0]} {
      lappend misplaced "[{*}$label_command $later] reaches $from of [{*}$label_command $earlier]"
    }
  }
  if {[llength $keys] < 2} {
    report 0 $name "fewer than two groups of ports to order"
  } elseif {[llength $misplaced]} {
    report 0 $name "out of order from the $from: [first $misplaced]"
  } else {
    report 1 $name "[llength $ports] ports in [llength $keys] groups, in order from the $from"
  }
}

proc slice_key {name} {
  global slice_bits
  return [expr {[bus_index $name] / $slice_bits}]
}

proc group_slice_key {name} {
  global slice_bits group_slices
  regexp {^adc_group(\d+)} $name -> group
  return [expr {$group * $group_slices + [bus_index $name] / $slice_bits}]
}

proc engine_key {name} {
  regexp {^mlse(\d+)_} $name -> engine
  return $engine
}

proc slice_label {key} {
  return "slice $key"
}

proc group_slice_label {key} {
  global group_slices
  return "group [expr {$key / $group_slices}] slice [expr {$key % $group_slices}]"
}

proc engine_label {key} {
  return "engine $key"
}

proc ports_matching {pattern} {
  global block
  return [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set bterm
  }]
}

if {[catch {
  # SETTINGS
  # The level's settings may use the flow library, as the stages read them.
  source flow/lib/flow.tcl
  if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
  } else {
    read_settings
  }

  # VARIANT
  # A north-south level carries the suffix _ns and builds the module of the
  # same name without it.
  set variant [expr {[string match *_ns $level] ? "ns" : "ew"}]
  set module [expr {[info exists ::env(MODULE)] ? $::env(MODULE) : [regsub {_ns$} $level ""]}]
  if {![dict exists $pin_sides $variant $module]} {
    error "no pin sides for module $module in the $variant variant"
  }

  # DESIGN
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $::env(MACROS) {
    read_lef [kit_macro_lef $macro]
  }
  foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]

  # UTILIZATION
  if {[info exists utilization_target($module)]} {
    set target $utilization_target($module)
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    set text [format "%.1f%% of the core, target %.0f%% (%.0f%% to %.0f%%), setting %.0f%%" \
                [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $target}] \
                [expr {100 * ($target + $utilization_growth)}] [expr {100 * $core_utilization}]]
    report [expr {abs($core_utilization - $target) < 1e-6 && $utilization >= $target - 1e-6
                  && $utilization <= $target + $utilization_growth}] utilization $text
  }

  # KEEP-OUTS
  # The top keeps its rows strip_halo off the partitions on every side.
  if {[info exists macro_halo_x]} {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
  } elseif {[info exists strip_halo]} {
    set halo_x [expr {round($strip_halo * $dbu)}]
    set halo_y $halo_x
  }
  if {[info exists halo_x]} {
    set intruders {}
    foreach macro $macros {
      set box [$macro getBBox]
      set left [expr {[$box xMin] - $halo_x}]
      set right [expr {[$box xMax] + $halo_x}]
      set bottom [expr {[$box yMin] - $halo_y}]
      set top [expr {[$box yMax] + $halo_y}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
          lappend intruders "[$inst getName] by [$macro getName]"
        }
      }
    }
    set text [format "halo %.3f x %.3f um around %d macros" \
                [expr {$halo_x / double($dbu)}] [expr {$halo_y / double($dbu)}] [llength $macros]]
    if {[llength $macros] == 0} {
      report 0 keep-outs "the level has a halo setting but no macros"
    } elseif {[llength $intruders]} {
      report 0 keep-outs "inside the $text: [first $intruders]"
    } else {
      report 1 keep-outs "no cell inside the $text"
    }
  }

  # MACRO ORIENTATION
  # East-west: the channel runs between the two macro columns, and every macro
  # must have its signal pins on the side that faces it.
  if {[info exists macro_master] && $variant eq "ew"} {
    set centers [lmap macro $macros {
      set box [$macro getBBox]
      expr {([$box xMin] + [$box xMax]) / 2.0}
    }]
    set wrong {}
    if {[llength $macros]} {
      set channel [expr {[tcl::mathop::+ {*}$centers] / [llength $centers]}]
      foreach macro $macros center $centers {
        set xs [lmap iterm [$macro getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} continue
          set box [$iterm getBBox]
          expr {([$box xMin] + [$box xMax]) / 2.0}
        }]
        set pins [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        if {($center < $channel) != ($pins > $center)} {
          lappend wrong "[$macro getName] ([$macro getOrient])"
        }
      }
    }
    if {[llength $macros] == 0} {
      report 0 "macro orientation" "no $macro_master is placed"
    } elseif {[llength $wrong]} {
      report 0 "macro orientation" "pins face away from the channel: [first $wrong]"
    } else {
      report 1 "macro orientation" "the pins of all [llength $macros] macros face the channel"
    }
  }

  # North-south: one row of pairs, each around a channel of its own. The west
  # macro of a pair is turned R180 and the east one MX, so that both face the
  # channel with their read data pins at the north end.
  if {[info exists macro_master] && $variant eq "ns"} {
    set read_pins rdata_out*
    set row [lsort -real -index 1 [lmap macro $macros {
      list $macro [box_center_x [$macro getBBox]]
    }]]
    set wrong {}
    foreach {west east} $row {
      if {$east eq ""} {
        lappend wrong "[[lindex $west 0] getName] has no partner"
        continue
      }
      set channel [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
      foreach entry [list $west $east] orientation {R180 MX} {
        lassign $entry macro center
        set xs {}
        set read_ys {}
        foreach iterm [$macro getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} continue
          set box [$iterm getBBox]
          lappend xs [box_center_x $box]
          if {[string match $read_pins [[$iterm getMTerm] getName]]} {
            lappend read_ys [box_center_y $box]
          }
        }
        set pins [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set read [expr {[llength $read_ys] ? [tcl::mathop::+ {*}$read_ys] / [llength $read_ys] : 0}]
        if {[$macro getOrient] ne $orientation} {
          lappend wrong "[$macro getName] ([$macro getOrient], not $orientation)"
        } elseif {($center < $channel) != ($pins > $center) || $read <= [box_center_y [$macro getBBox]]} {
          lappend wrong "[$macro getName] ([$macro getOrient]) with its pins away from the channel or read data south"
        }
      }
    }
    if {[llength $macros] == 0} {
      report 0 "macro orientation" "no $macro_master is placed"
    } elseif {[llength $wrong]} {
      report 0 "macro orientation" "[first $wrong]"
    } else {
      report 1 "macro orientation" "[llength $macros] macros in [expr {[llength $macros] / 2}] pairs, R180 west and MX\
        east of each channel, with read data at the north end"
    }
  }

  # PIN SIDES
  set sides [dict get $pin_sides $variant $module]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set edge [port_edge $bterm]
    if {$expected eq ""} {
      lappend misplaced "$name has no rule"
    } elseif {$edge ne $expected} {
      lappend misplaced "$name on the $edge edge, not $expected"
    }
    incr count
  }
  if {[llength $misplaced]} {
    report 0 "pin sides" [first $misplaced]
  } else {
    report 1 "pin sides" "all $count signal ports on their edges"
  }

  # PIN ORDER
  switch $module {
    slice_group {
      check_order "slice order" [ports_matching adc_data*] slice_key slice_label
    }
    corner_turn {
      check_order "engine order" [ports_matching mlse*] engine_key engine_label
    }
    xbar_top {
      check_order "group and slice order" [ports_matching adc_group*] group_slice_key group_slice_label
      check_order "engine order" [ports_matching mlse*] engine_key engine_label
    }
  }

  # PIN TABLE
  if {[catch {
    set rows [read_pin_rows $pin_table $level]
    set expected {}
    set order {}
    set ends {}
    foreach row $rows {
      lassign $row edge number buses count from to layer
      set names [row_pins $row]
      foreach name $names {
        dict set expected $name [list $edge $layer]
        dict lappend order $edge $name
      }
      dict set ends [lindex $names 0] $from
      dict set ends [lindex $names end] $to
    }

    set pins [edge_pins $block]
    set placed {}
    set position {}
    foreach pin $pins {
      lassign $pin edge name layer at
      dict set placed $name [list $edge $layer]
      dict set position $name $at
    }

    set wrong {}
    foreach name [dict keys $expected] {
      if {![dict exists $placed $name]} {
        lappend wrong "$name is not placed"
      }
    }
    dict for {name place} $placed {
      lassign $place edge layer
      if {![dict exists $expected $name]} {
        lappend wrong "$name is not in the table"
        continue
      }
      lassign [dict get $expected $name] table_edge table_layer
      if {$edge ne $table_edge} {
        lappend wrong "$name on the $edge edge, not $table_edge"
      } elseif {$layer ne $table_layer} {
        lappend wrong "$name on $layer, not $table_layer"
      }
    }
    dict for {edge names} $order {
      set along [lmap pin $pins {
        if {[lindex $pin 0] ne $edge} continue
        lindex $pin 1
      }]
      foreach name [out_of_order $along $names] {
        lappend wrong "$name out of order on the $edge edge"
      }
    }
    dict for {name at} $ends {
      if {[dict exists $position $name] && abs([dict get $position $name] - $at) > $pin_table_slack} {
        lappend wrong [format "%s at %.3f um, not %.3f" $name [dict get $position $name] $at]
      }
    }

    if {[llength $wrong]} {
      report 0 "pin table" [first $wrong]
    } else {
      report 1 "pin table" "all [dict size $placed] signal pins on the edge and layer and in the order of\
        $pin_table ([llength $rows] rows), row ends within $pin_table_slack um"
    }
  } error]} {
    report 0 "pin table" $error
  }

  # PIN BANDS
  # Band 0 is the northern third of the core in the east-west layout and the
  # western third in the north-south one. A slot bit belongs to the band of
  # the cells that read it, found through the port buffer.
  if {$module eq "corner_turn"} {
    set band_height [expr {[$core dy] / double($band_count)}]
    set band_width [expr {[$core dx] / double($band_count)}]
    set wrong {}
    set ports [ports_matching slot_data*]
    foreach bterm $ports {
      set bands {}
      set frontier [list [$bterm getNet]]
      for {set depth 0} {$depth < 4 && [llength $frontier] && [llength $bands] == 0} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^u_band(\d+)\.} [$inst getName] -> band]} {
              lappend bands $band
            } elseif {[is_repeater $inst]} {
              lappend next [[lindex [signal_pins $inst output] 0] getNet]
            }
          }
        }
        set frontier $next
      }
      set bands [lsort -unique $bands]
      set box [$bterm getBBox]
      if {$variant eq "ns"} {
        set placed [expr {int(([box_center_x $box] - [$core xMin]) / $band_width)}]
      } else {
        set placed [expr {int(([$core yMax] - [box_center_y $box]) / $band_height)}]
      }
      if {[llength $bands] != 1} {
        lappend wrong "[$bterm getName] is read by bands {$bands}"
      } elseif {$placed != $bands} {
        lappend wrong "[$bterm getName] in band $placed, read in band $bands"
      }
    }
    if {[llength $ports] == 0} {
      report 0 "pin bands" "no slot_data ports"
    } elseif {[llength $wrong]} {
      report 0 "pin bands" [first $wrong]
    } else {
      report 1 "pin bands" "all [llength $ports] slot bits in the band that reads them"
    }
  }

  # SCAN CHAINS
  set chained {}
  set broken {}
  set lengths {}
  set chain_ends {}
  foreach {clock chains} $scan_chains {
    foreach chain $chains {
      set start [$block findBTerm "scan_in\[$chain\]"]
      if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend broken "chain $chain has no connected scan_in\[$chain\]"
        continue
      }
      set net [$start getNet]
      set flops {}
      while 1 {
        set next [scan_successors $net]
        set targets [lmap item $next { if {[lindex $item 0] ne "flop"} continue; lindex $item 1 }]
        set ports [lmap item $next { if {[lindex $item 0] ne "port"} continue; lindex $item 1 }]
        if {[llength $targets] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
          break
        }
        if {[llength $targets] != 1 || [llength $ports] > 0} {
          lappend broken "chain $chain forks or stops after [llength $flops] flops"
          set flops {}
          break
        }
        set flop [lindex $targets 0]
        set name [$flop getName]
        if {[dict exists $chained $name]} {
          lappend broken "chain $chain meets $name a second time"
          set flops {}
          break
        }
        dict set chained $name $chain
        lappend flops $flop
        set master [$flop getMaster]
        set plain [expr {[$master findMTerm SI] eq "NULL"}]
        if {(!$plain && [$master findMTerm SE] eq "NULL") || [$flop findITerm QN] eq "NULL"} {
          lappend broken "chain $chain passes $name, which is no scan flop"
          break
        }
        set flop_clock [source_port [[$flop findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
          lappend broken "chain $chain on $clock passes $name, clocked by '$flop_clock'"
        }
        if {!$plain} {
          set enable [source_port [[$flop findITerm SE] getNet]]
          if {$enable ne "scan_en"} {
            lappend broken "chain $chain passes $name, whose enable comes from '$enable'"
          }
        }
        set net [[$flop findITerm QN] getNet]
      }
      if {[llength $flops]} {
        dict lappend lengths $clock [llength $flops]
        lappend chain_ends $chain [lindex $flops end]
      }
    }
  }
  set summary [join [lmap {clock counts} $lengths { string cat "$clock " [join $counts /] }] ", "]
  if {[llength $broken]} {
    report 0 "scan chains" [first $broken]
  } elseif {[dict size $lengths] == 0} {
    report 0 "scan chains" "the setting scan_chains names no chain"
  } else {
    report 1 "scan chains" "each scan_in reaches its scan_out through scan flops of one clock ($summary)"
  }

  # Every flop but the reset synchronizers and the spares is on a chain.
  set missing {}
  set synchronizers 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [dict exists $chained [$inst getName]]} continue
    if {[is_synchronizer_flop $master]} {
      incr synchronizers
    } elseif {[is_spare [$inst getName]]} {
      incr spares
    } else {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    report 0 "scan coverage" "[llength $missing] flops on no chain: [first $missing]"
  } else {
    report 1 "scan coverage" "[dict size $chained] flops on chains, $synchronizers reset synchronizer flops and $spares spare flops off them"
  }

  set uneven {}
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > $chain_spread} {
      lappend uneven "$clock chains differ by $spread flops"
    }
  }
  if {[dict size $lengths] == 0} {
    report 0 "scan balance" "no chain traced"
  } elseif {[llength $uneven]} {
    report 0 "scan balance" "[first $uneven], more than $chain_spread"
  } else {
    report 1 "scan balance" "chains of each clock within $chain_spread flops ($summary)"
  }

  set wrong {}
  foreach {chain flop} $chain_ends {
    if {[string match $scan_sync_first_stages [$flop getName]]} {
      lappend wrong "chain $chain ends on [$flop getName]"
    }
  }
  if {[llength $chain_ends] == 0} {
    report 0 "scan chain ends" "no chain traced"
  } elseif {[llength $wrong]} {
    report 0 "scan chain ends" [first $wrong]
  } else {
    report 1 "scan chain ends" "no chain ends on a synchronizer's first stage"
  }

  # ROUTING LAYERS
  set top_layer [limit routing top_layer]
  set top_supply_layer [limit routing top_supply_layer]
  report [expr {$max_routing_layer eq $top_layer}] "routing layer setting" \
    "max_routing_layer $max_routing_layer, limit $top_layer"

  set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
          lappend wrong "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $wrong]} {
    report 0 "pin layers" "outside $min_routing_layer to $max_routing_layer: [first $wrong]"
  } else {
    report 1 "pin layers" "every signal pin within $min_routing_layer to $max_routing_layer"
  }

  set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set wrong {}
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        dict set used [$layer getName] 1
        if {[$layer getRoutingLevel] > $supply_limit} {
          dict set wrong "[$net getName] on [$layer getName]" 1
        }
      }
    }
  }
  if {[dict size $used] == 0} {
    report 0 "supply layers" "no supply wiring"
  } elseif {[dict size $wrong]} {
    report 0 "supply layers" "above $top_supply_layer: [first [dict keys $wrong]]"
  } else {
    report 1 "supply layers" "straps and rails on [join [lsort -dictionary [dict keys $used]] {, }], up to $top_supply_layer"
  }
} error]} {
  report 0 "check script" $error
}
finish
