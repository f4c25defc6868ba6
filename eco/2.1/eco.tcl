source flow/lib/flow.tcl
source flow/stages/layout.tcl

# RELEASE 2.0 TOP
set ::clock_tree_built 1
read_kit
read_db $::env(START_DB)
read_constraints func
read_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wires and vias that must stay as released: the H-tree trunks and the bus's
# long runs on M6 and M7, and the power on M8 and M9
set held_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  return $net
}

# The net on one input of the gate that drives a register's D pin. The
# master is checked so that another netlist cannot pass unnoticed.
proc driver_input_net {register master pin} {
  set driver [[pin_net $register D] getFirstOutput]
  set found [[$driver getInst] getMaster]
  if {![string match $master [$found getName]]} {
    error "eco: $register/D is driven by [$found getName], not $master"
  }
  return [[[$driver getInst] findITerm $pin] getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centroid {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Places of the cells on a net, spares aside
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![is_spare [[$iterm getInst] getName]]} {
      lappend points [inst_center [$iterm getInst]]
    }
  }
  return $points
}

# Layers of the held set that a net's wiring touches
proc held_wiring {net} {
  global held_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $held_layers && $layer ni $found} {
        lappend found $layer
      }
    }
  }
  return $found
}

# LOGIC
# The patched RTL adds the register swap_made, set by swap_now under the
# reset and cleared with the sticky flags, and two terms of the read value.
# In the 2.0 netlist these nets carry the signals it needs:
#   swap        D of a map_swap register, swap_now with the reset
#   keep        the sticky flags' hold term, reset released and no clear
#   status_a/b  the two decode terms of STATUS that read_data[1] ANDs with
#               sticky[1]
#   read4       the OR input of read_data[4]'s gate that the new term joins
#   read8_a/b   the inputs of the NOR of read_data[8], snapshot[8] inverted
#               and the SNAPSHOT decode inverted
#   id_n        the inverted ID decode of read_data[9]
# Bit 8 copies the gate of bit 9, so that its path keeps one gate. The NOR
# that drove it is left without a load.
set nets [dict create \
  swap [pin_net {u_timer.map_swap[0]$_SDFF_PP0_} D] \
  keep [driver_input_net {u_registers.sticky[1]$_SDFF_PP0_} AO32x* A1] \
  status_a [driver_input_net {u_registers.read_data[1]$_DFF_P_} AO332x* B1] \
  status_b [driver_input_net {u_registers.read_data[1]$_DFF_P_} AO332x* B2] \
  read4 [driver_input_net {u_registers.read_data[4]$_DFF_P_} AO331x* C] \
  read8_a [driver_input_net {u_registers.read_data[8]$_DFF_P_} NOR2x* A] \
  read8_b [driver_input_net {u_registers.read_data[8]$_DFF_P_} NOR2x* B] \
  id_n [driver_input_net {u_registers.read_data[9]$_DFF_P_} OAI21x* B]]
set read4_gate [[[pin_net {u_registers.read_data[4]$_DFF_P_} D] getFirstOutput] getInst]

# Group, role, kind, input pins and their nets, output net. A net in capitals
# is made here. The spare flop has only QN, so it holds the complement of
# swap_made and its QN is the flag. In shift mode the mux inverts the chain's
# bit and the flop inverts it back, so the chain's polarity after it is
# unchanged. The groups take clusters in this order, the read terms first,
# as their paths are the shortest of the block. The keep term runs from the
# register block to the flag's cluster, too far for its inverter's slew at
# SS, so a spare buffer repeats it midway.
set gates {
  id     read8           oai  {A1 read8_a A2 read8_b B id_n}            READ_VALUE8
  status read4_n         aoi  {A1 STATUS_SELECT A2 FLAG B read4}        READ_VALUE4_TERM_N
  status read4           inv  {A READ_VALUE4_TERM_N}                    READ_VALUE4_TERM
  status status_select_n nand {A status_a B status_b}                   STATUS_SELECT_N
  status status_select   inv  {A STATUS_SELECT_N}                       STATUS_SELECT
  keep   keep_repeater   buf  {A keep}                                  KEEP_REPEATED
  flag   flag_next_n     aoi  {A1 FLAG A2 KEEP_REPEATED B swap}         SWAP_MADE_NEXT_N
  flag   flag_shift_n    nand {A scan_en B chain}                       SWAP_MADE_SHIFT_N
  flag   flag_mux        oai  {A1 scan_en A2 SWAP_MADE_NEXT_N B SWAP_MADE_SHIFT_N} SWAP_MADE_D_N
  flag   flag_d          inv  {A SWAP_MADE_D_N}                         SWAP_MADE_D
}
set new_net_names {
  FLAG swap_made SWAP_MADE_NEXT_N swap_made_next_n SWAP_MADE_SHIFT_N swap_made_shift_n
  SWAP_MADE_D_N swap_made_d_n SWAP_MADE_D swap_made_d STATUS_SELECT_N status_select_n
  STATUS_SELECT status_select READ_VALUE4_TERM_N read_value4_term_n READ_VALUE4_TERM read_value4_term
  READ_VALUE8 read_value8 KEEP_REPEATED keep_repeated
}

# SPARES
# Free spares by cluster and kind, from the list that placement wrote
set clusters [dict create]
set channel [open $::env(START_SPARES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(spare_\d+_\d+)_([a-z]+) } $line -> cluster kind] && $kind ne "tie"} {
    dict set clusters $cluster $kind [find_inst ${cluster}_$kind]
  }
}
close $channel

set needed [dict create flop 1]
foreach {group role kind pins output} $gates {
  dict incr needed $kind
}
dict for {kind count} $needed {
  set free 0
  dict for {cluster kinds} $clusters {
    incr free [dict exists $kinds $kind]
  }
  puts [format "eco: %-5s %d needed, %d free" $kind $count $free]
  if {$count > $free} {
    error "eco: $count spares of kind $kind are needed and $free are free"
  }
}

# Each group's anchor is the mean place of the cells on the nets it joins,
# the repeated keep term counted at its source.
set anchors [dict create]
foreach {group role kind pins output} $gates {
  foreach {pin source} $pins {
    if {$source eq "KEEP_REPEATED"} {
      set source keep
    }
    if {[dict exists $nets $source]} {
      dict lappend anchors $group {*}[net_points [dict get $nets $source]]
    }
  }
}
dict for {group points} $anchors {
  dict set anchors $group [centroid $points]
}

proc cluster_center {cluster} {
  global clusters
  return [centroid [lmap inst [dict values [dict get $clusters $cluster]] { inst_center $inst }]]
}

proc take_spare {cluster kind} {
  global clusters
  set inst [dict get $clusters $cluster $kind]
  dict unset clusters $cluster $kind
  return $inst
}

# A group takes the nearest cluster that has every kind it needs, and
# otherwise each gate in turn takes the nearest cluster with its kind. The
# flag's flop goes with its gates.
set used [dict create]
set chosen [dict create]
foreach group {id status flag keep} {
  if {$group eq "keep"} {
    set home_point [inst_center $flop]
    dict set anchors keep [centroid [list [inst_center [[[dict get $nets keep] getFirstOutput] getInst]] $home_point]]
  }
  set kinds [expr {$group eq "flag" ? {flop} : {}}]
  set members {}
  foreach {gate_group role kind pins output} $gates {
    if {$gate_group eq $group} {
      lappend kinds $kind
      lappend members $role $kind
    }
  }
  set order [lsort -real -index 1 [lmap cluster [dict keys $clusters] {
    list $cluster [distance [cluster_center $cluster] [dict get $anchors $group]]
  }]]
  set home ""
  foreach entry $order {
    set have [dict get $clusters [lindex $entry 0]]
    set counts [dict create]
    foreach kind $kinds {
      dict incr counts $kind
    }
    set fits 1
    dict for {kind count} $counts {
      if {$count > [dict exists $have $kind]} {
        set fits 0
      }
    }
    if {$fits} {
      set home [lindex $entry 0]
      break
    }
  }
  foreach {role kind} $members {
    set cluster $home
    if {$cluster eq ""} {
      foreach entry $order {
        if {[dict exists $clusters [lindex $entry 0] $kind]} {
          set cluster [lindex $entry 0]
          break
        }
      }
    }
    set inst [take_spare $cluster $kind]
    dict set chosen $role $inst
    dict set used [$inst getName] [list $kind $role]
  }
  if {$group eq "flag"} {
    set cluster $home
    foreach entry $order {
      if {$cluster eq "" && [dict exists $clusters [lindex $entry 0] flop]} {
        set cluster [lindex $entry 0]
      }
    }
    set flop [take_spare $cluster flop]
    dict set used [$flop getName] [list flop swap_made]
  }
  puts [format "eco: %-6s anchor (%.1f, %.1f) um, %s" $group {*}[lmap value [dict get $anchors $group] { expr {$value / $dbu} }] \
          [expr {$home eq "" ? "gates from the nearest cluster of each kind" : "all from $home"}]]
}

# SCAN SPLICE
# Two neighbouring flops of an adc_clk chain of the top, with the least
# detour through the new flop. The new flop takes the net at the second
# one's scan input, after any hold cell of the link.
set chains [dict create]
set channel [open $::env(START_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
    set current $chain
    dict set chains $chain clock $clock
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+([01]) (\S+)$} $line -> polarity name]} {
    dict with chains $current {
      lappend flops [list $name $polarity]
    }
  }
}
close $channel

set flop_point [inst_center $flop]
set best_detour Inf
dict for {chain record} $chains {
  if {[dict get $record clock] ne "adc_clk"} continue
  set flops [dict get $record flops]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set first [find_inst [lindex $flops $index 0]]
    set second [find_inst [lindex $flops [expr {$index + 1}] 0]]
    set net [[$second findITerm SI] getNet]
    if {[llength [held_wiring $net]]} continue
    set detour [expr {[distance [inst_center $first] $flop_point] + [distance $flop_point [inst_center $second]]
                      - [distance [inst_center $first] [inst_center $second]]}]
    if {$detour < $best_detour} {
      set best_detour $detour
      set splice [list $chain $index $first $second]
    }
  }
}
lassign $splice splice_chain splice_index splice_first splice_second
dict set nets chain [[$splice_second findITerm SI] getNet]
puts [format "eco: flag flop spliced into chain %d after flop %d, %s, %.1f um of detour" \
        $splice_chain $splice_index [$splice_first getName] $best_detour]

# SCAN ENABLE AND CLOCK
# The nets that carry scan_en and the ungated leaves of adc_clk are found by
# tracing forward through buffers. A net with wiring on a held layer cannot
# be routed again, so it is passed over.
proc buffered_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] || [$master isBlock]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend pending $output
      }
    }
  }
  return $found
}

proc nearest_net {candidates point kind} {
  set best ""
  set best_distance Inf
  foreach net $candidates {
    set layers [held_wiring $net]
    set gap Inf
    foreach iterm [$net getITerms] {
      set gap [expr {min($gap, [distance [inst_center [$iterm getInst]] $point])}]
    }
    if {[llength $layers]} {
      puts [format "eco: %s %s at %.1f um passed over, wired on %s" $kind [$net getName] $gap [join $layers ,]]
      continue
    }
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  puts [format "eco: %s %s, %.1f um away" $kind [$best getName] $best_distance]
  return $best
}

set scan_points [list [inst_center [dict get $chosen flag_shift_n]] [inst_center [dict get $chosen flag_mux]]]
set scan_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
dict set nets scan_en [nearest_net $scan_nets [centroid $scan_points] "scan enable"]

set leaves {}
foreach net [buffered_nets [[$block findBTerm adc_clk] getNet]] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
}
set leaf [nearest_net $leaves $flop_point "clock leaf"]

# EDIT
# Dont-touch of the used spares and their tie nets is lifted for the edit
# alone.
set changed [dict create]
proc mark_changed {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}

# A clock net or cell under dont_touch keeps it, lifted for the one change.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst]
  foreach object [list $net [$iterm getNet]] {
    if {$object ne "NULL"} {
      lappend objects $object
    }
  }
  set touched {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $touched {
    $object setDoNotTouch 1
  }
}

set ties {}
dict for {name role} $used {
  set inst [find_inst $name]
  set tie [$block findNet [spare_cluster $name]_low]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  lappend ties $tie
  mark_changed $tie
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      reconnect $iterm NULL
    }
  }
}

dict for {key name} $new_net_names {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: a net $name is already in the design"
  }
  dict set nets $key [odb::dbNet_create $block $name]
}

foreach {group role kind pins output} $gates {
  set inst [dict get $chosen $role]
  foreach {pin source} $pins {
    set net [dict get $nets $source]
    reconnect [$inst findITerm $pin] $net
    mark_changed $net
  }
  reconnect [$inst findITerm Y] [dict get $nets $output]
  mark_changed [dict get $nets $output]
}

reconnect [$flop findITerm D] [dict get $nets SWAP_MADE_D]
reconnect [$flop findITerm CLK] $leaf
reconnect [$flop findITerm QN] [dict get $nets FLAG]
mark_changed $leaf

reconnect [$read4_gate findITerm C] [dict get $nets READ_VALUE4_TERM]
reconnect [[find_inst {u_registers.read_data[8]$_DFF_P_}] findITerm D] [dict get $nets READ_VALUE8]
reconnect [$splice_second findITerm SI] [dict get $nets FLAG]

dict for {name role} $used {
  [find_inst $name] setDoNotTouch 1
}
foreach tie $ties {
  $tie setDoNotTouch 1
}

# ROUTING TO BE DONE
# Every net whose pins changed loses its wiring. None may have wiring on a
# held layer.
set held {}
dict for {name net} $changed {
  set layers [held_wiring $net]
  if {[llength $layers]} {
    lappend held "$name ([join $layers ,])"
  }
}
if {[llength $held]} {
  error "eco: nets to be routed again have wiring on held layers: [join $held {, }]"
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build_dir/eco_nets.txt w]
foreach name [lsort -dictionary [dict keys $changed]] {
  puts $file $name
}
close $file

# LISTS
# The used spares leave the spare list and become the spare check's
# exceptions. The chain list takes the new flop with the polarity of the flop
# ahead of it.
set file [open $build_dir/spares_used.txt w]
set summary [open $report_dir/eco_spares.txt w]
puts $summary [format "%-18s %-22s %-16s %s" spare cell role "place (um)"]
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $file $name
  puts $summary [format "%-18s %-22s %-16s %.3f %.3f" $name [[$inst getMaster] getName] [lindex [dict get $used $name] 1] \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
close $summary

set input [open $::env(START_SPARES)]
set output [open $build_dir/spares.txt w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {![dict exists $used [lindex $line 0]]} {
    puts $output $line
  }
}
close $input
close $output

set output [open $build_dir/scan_chains.txt w]
dict for {chain record} $chains {
  set flops [dict get $record flops]
  if {$chain == $splice_chain} {
    set polarity [lindex $flops $splice_index 1]
    set flops [linsert $flops [expr {$splice_index + 1}] [list [$flop getName] $polarity]]
  }
  puts $output "chain $chain clock [dict get $record clock] length [llength $flops]"
  foreach entry $flops {
    puts $output "  [lindex $entry 1] [lindex $entry 0]"
  }
}
close $output

# SUMMARY
set summary [open $report_dir/eco_summary.txt w]
dict for {kind count} $needed {
  puts $summary [format "%-24s %d" "spares used, $kind" $count]
}
puts $summary [format "%-24s %d" "nets to route again" [dict size $changed]]
puts $summary [format "%-24s chain %d, between %s and %s" "scan splice" $splice_chain \
                 [$splice_first getName] [$splice_second getName]]
puts $summary [format "%-24s %s" "clock leaf" [$leaf getName]]
puts $summary [format "%-24s %s" "scan enable" [[dict get $nets scan_en] getName]]
close $summary

write_db $build_dir/5_eco_edit.odb
write_def $build_dir/5_eco_edit.def
