# STATIC DROP OF A TOP'S GRID, EACH PARTITION'S CURRENT SPREAD OVER ITS PINS
# Stands in for sign-off's drop at a top whose partitions have long supply
# pins (see signoff/pending). The grid solver takes the final database, the
# kit's layer resistances with M8 and M9 at the extraction rules' values, and
# the power of each instance from the top's sign-off run (POWER_FILE, its
# table of instances), where each partition has its own run's power. It spreads an instance's current
# evenly over the nodes of its supply pins, so a partition draws along the
# whole length of its straps. The net is fed at the top's own pins on M9, a
# source each pin width along each pin, as sign-off feeds a block. The worst
# drop on each net, in percent of the typical corner's supply, must stay
# within LIMIT_PCT.
source flow/lib/kit.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]
set power_file $::env(POWER_FILE)
set limit $::env(LIMIT_PCT)
set out_dir $::env(OUT_DIR)
set pin_layer M9

proc fail {text} {
  global level
  puts "FAIL ir $level: $text"
  puts "0 passed, 1 failed"
  exit 1
}

set db $build/$level/6_final.odb
foreach file [list $db $power_file] {
  if {![file exists $file]} {
    fail "cannot run, $file is missing"
  }
}
file mkdir $out_dir

# VIEWS
# Typical corner, the partitions' own typical views among them, so that
# every instance links.
set typical_libs [kit_libs TT]
foreach lib $typical_libs {
  read_liberty $lib
}
foreach partition $::env(PARTITIONS) {
  set lib $build/$partition$suffix/abstract/$partition${suffix}_TT.lib
  if {![file exists $lib]} {
    fail "cannot run, $lib is missing"
  }
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The supply of the typical corner, from its first Liberty file.
set channel [open [lindex $typical_libs 0] rb]
zlib push gunzip $channel
set lib_text [read $channel 20000]
close $channel
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $lib_text -> supply]} {
  fail "no VDD voltage_map in [lindex $typical_libs 0]"
}

# RESISTANCES
# The kit's script gives M1 to M7 and the vias; M8 and M9 have none there.
source $kit_rc_script
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# POWER
# Every instance takes its total power from the sign-off run's table of
# instances (instance, cell, internal_w, switching_w, leakage_w, total_w,
# tab-separated); one that the table leaves out fails the check unless it is
# a tap, filler or decap cell. Names are compared without the backslashes
# that escape brackets in the database.
set powers [dict create]
set channel [open $power_file r]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  close $channel
  fail "$power_file has no instance and total_w columns: $header"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
    close $channel
    fail "line $line_number of $power_file is not read: $line"
  }
  dict set powers [string map {\\ {}} [lindex $fields $name_column]] $watts
}
close $channel
# Sign-off's table gives a partition nothing of its own: its power is its
# own run's (PARTITION_POWER: a module name and milliwatts each), added to
# each instance of it, as sign-off adds it.
set partition_mw [dict create]
foreach {module milliwatts} $::env(PARTITION_POWER) {
  if {![string is double -strict $milliwatts]} {
    fail "the power of $module is no number: $milliwatts"
  }
  dict set partition_mw $module $milliwatts
}
set total 0.0
set listed 0
set missing {}
set partitions_found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {[dict exists $powers $key]} {
    set watts [dict get $powers $key]
    dict unset powers $key
    incr listed
  } else {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend missing $name
    }
    set watts 0.0
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_mw $master]} {
    set watts [expr {$watts + 1e-3 * [dict get $partition_mw $master]}]
    incr partitions_found
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances have no power in $power_file, such as [lrange $missing 0 4]"
}
if {$partitions_found == 0} {
  fail "no instance of the partitions [dict keys $partition_mw]"
}
if {[dict size $powers] > 0} {
  fail "[dict size $powers] names of $power_file are not in the layout, such as [lrange [dict keys $powers] 0 4]"
}
puts [format "power: %.3f mW over %d instances, %d of them partitions" [expr {1e3 * $total}] $listed $partitions_found]

# SOURCES AND ANALYSIS
set passed 0
set failed 0
foreach net {VDD VSS} volts [list $supply 0.0] {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net"
  }
  set sources $out_dir/$net.sources.txt
  set channel [open $sources w]
  set count 0
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} continue
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 <= $y1 - $y0} {
          for {set y [expr {$y0 + $width / 2}]} {$y <= $y1} {set y [expr {$y + $width}]} {
            puts $channel [format "%.4f, %.4f, %.4f, %.4f" [expr {($x0 + $x1) / 2}] $y $width $volts]
            incr count
          }
        } else {
          for {set x [expr {$x0 + $width / 2}]} {$x <= $x1} {set x [expr {$x + $width}]} {
            puts $channel [format "%.4f, %.4f, %.4f, %.4f" $x [expr {($y0 + $y1) / 2}] $width $volts]
            incr count
          }
        }
      }
    }
  }
  close $channel
  if {$count == 0} {
    fail "$net has no pin on $pin_layer"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $out_dir/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages \
    -enable_em -em_outfile $out_dir/$net.current.csv

  # The worst pin of the net: lowest on VDD, highest on VSS.
  if {![file exists $voltages]} {
    fail "the analysis of $net wrote no voltage file"
  }
  set channel [open $voltages r]
  gets $channel
  set worst ""
  set where ""
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $channel
      fail "unread line in $voltages: $line"
    }
    incr rows
    set volt [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? $supply - $volt : $volt}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $channel
  if {$rows == 0} {
    fail "$voltages holds no pin"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set text [format "%s %.2f%% (%.2f mV) of %.3f V, at most %s%%; worst pin on %s; %d sources on %s" \
              $net $percent [expr {1e3 * $worst}] $supply $limit $where $count $pin_layer]
  if {$percent <= $limit} {
    puts "pass ir $level: $text"
    incr passed
  } else {
    puts "FAIL ir $level: $text"
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
