# Every synchronizer names its first flop stage1. A level may change either
# setting in its setup.tcl.
set scan_sync_first_stages {*stage1*}
set scan_stripe_height 3.0

# Scan cell of a flip-flop master, or an empty string
proc scan_twin {master_name} {
  global kit_scan_twin
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $kit_scan_twin $base]} {
    return ""
  }
  return [dict get $kit_scan_twin $base]$suffix
}

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
}

# Area that the scan swap adds, in um2
proc scan_swap_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

# SCAN SWAP
# Every flip-flop with a scan twin becomes its mux-D scan cell under the same
# name, with the enable on scan_en and the scan input left for the stitch.
# Flip-flops without a twin (the reset synchronizers) stay off the chains.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }
  global_connect
  puts "scan swap: $count flip-flops"
}

# SCAN STITCH
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains run in stripes across the edge that holds the scan ports, the east
# edge unless scan_port_edge names the north one. There the axes swap.
proc scan_position {inst} {
  if {[info exists ::scan_port_edge] && $::scan_port_edge eq "north"} {
    return [lreverse [inst_center $inst]]
  }
  return [inst_center $inst]
}

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }]
}

# Removes a cell whose outputs nothing reads, and then the cells and nets before
# it that fed only it, such as the tie cells behind the RTL's scan_out ties.
proc remove_unread {inst} {
  set inputs {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} return
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[$net getBTermCount] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
    } elseif {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      remove_unread [[lindex $iterms 0] getInst]
    }
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Orders the flops of one chain area in a serpentine of an even number of
# stripes, from the north-east corner back to the east edge.
proc serpentine {flops stripes} {
  set sorted [lsort -integer -decreasing -index 2 [lmap inst $flops { list $inst {*}[scan_position $inst] }]]
  set per_stripe [expr {int(ceil([llength $sorted] / double($stripes)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $sorted [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Builds the chains of each clock named in scan_chains (clock, then the chain
# numbers on it) by location after a first global placement. The ASAP7 scan
# cell has only QN, so each link inverts. The order is written to
# scan_chains.txt with the polarity in which each flop holds the shifted bit.
proc scan_stitch {} {
  global scan_chains scan_sync_first_stages scan_stripe_height build_dir kit_inverter
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set record [open $build_dir/scan_chains.txt w]

  foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set count [llength $chains]
    set sorted [lsort -integer -decreasing -index 2 [lmap inst $flops { list $inst {*}[scan_position $inst] }]]
    set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]

    set index 0
    foreach chain $chains {
      set part [lmap entry [lrange $sorted [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] {
        lindex $entry 0
      }]
      incr index
      set ys [lmap inst $part { lindex [scan_position $inst] 1 }]
      set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      set stripes [expr {2 * max(1, int(round($height / $scan_stripe_height / 2.0)))}]
      set order [serpentine $part $stripes]

      # No chain ends on a synchronizer's first stage.
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [string match $scan_sync_first_stages [[lindex $order $last] getName]]} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set chained([$inst getName]) 1
      }

      # The RTL's tie on scan_out goes, and the port joins the chain. A chain of
      # odd length ends in an inverter so that it shifts without inversion.
      set out [port_net "scan_out\[$chain\]"]
      set driver [$out getFirstOutput]
      if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        remove_unread $old
      }
      set length [llength $order]
      if {$length % 2} {
        set inverter [odb::dbInst_create $block [$db findMaster $kit_inverter] "scan_out_inverter_$chain"]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $out
        $inverter setLocation {*}[inst_center [lindex $order end]]
        $inverter setPlacementStatus PLACED
        set ending "an inverter"
      } else {
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        odb::dbNet_destroy $out
        $port connect $previous
        set ending "no inverter"
      }

      puts $record "chain $chain clock $clock length $length"
      set polarity 0
      foreach inst $order {
        puts $record "  $polarity [string map {\\ {}} [$inst getName]]"
        set polarity [expr {1 - $polarity}]
      }
      puts [format "scan chain %d on %s: %d flops, %s at scan_out" $chain $clock $length $ending]
    }
  }
  close $record
  global_connect

  # Every scan cell must be on a chain.
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists chained([$inst getName])]} {
      error "scan stitch: [$inst getName] is on no chain"
    }
  }
}
