# SPARE CELLS
# Clusters of spare gates and a spare flip-flop for metal-only ECOs, on a grid
# of spare_pitch over the core. A cluster at grid column c and row r holds
# spare_<c>_<r>_<kind> for each kind of spare_cells and the tie cell
# spare_<c>_<r>_tie, whose net spare_<c>_<r>_low holds every input of the
# cluster low. Outputs stay open.
set spare_reach 30.0           ;# um from an own cell to the nearest spare of each kind
set spare_area_limit 0.01      ;# of the level's own cell area

proc is_spare {name} {
  return [regexp {(^|/)spare_\d+_\d+_[a-z]+$} $name]
}

proc spare_cluster {name} {
  regexp {^(spare_\d+_\d+)_[a-z]+$} $name -> cluster
  return $cluster
}

# Cells that the level placed for itself: no block, fill, tap or spare
proc own_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master] || [is_spare [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Row pieces wide enough for a cluster, outside blocks and placement regions,
# as lists of left end, right end, bottom, orientation
proc spare_free_rows {width} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend obstacles {*}[$region getBoundaries]
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }

  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} continue
      set cut {}
      foreach span $spans {
        lassign $span left right
        if {[$obstacle xMin] > $left} {
          lappend cut [list $left [expr {min($right, [$obstacle xMin])}]]
        }
        if {[$obstacle xMax] < $right} {
          lappend cut [list [expr {max($left, [$obstacle xMax])}] $right]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span left right
      if {$right - $left >= $width} {
        lappend pieces [list $left $right [$box yMin] [$row getOrient]]
      }
    }
  }
  return $pieces
}

# Left end, bottom and orientation of the nearest run of free row that holds
# a cluster centred as close to the point as the row allows
proc spare_place {x y width pieces} {
  global kit_row_height kit_site_width
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($kit_site_width * $dbu)}]
  set half_row [expr {$kit_row_height * $dbu / 2.0}]
  set best {}
  set best_distance Inf
  foreach piece $pieces {
    lassign $piece left right bottom orient
    set start [expr {$left + $site * round(($x - $width / 2.0 - $left) / double($site))}]
    set start [expr {min(max($start, $left), $right - $width)}]
    set distance [expr {hypot($start + $width / 2.0 - $x, $bottom + $half_row - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $start $bottom $orient]
    }
  }
  return $best
}

proc spare_masters {} {
  global spare_cells kit_tie_low kit_dont_use
  set db [ord::get_db]
  set masters [dict create tie [$db findMaster [lindex $kit_tie_low 0]]]
  dict for {kind name} $spare_cells {
    dict set masters $kind [$db findMaster $name]
  }
  dict for {kind master} $masters {
    if {$master eq "NULL"} {
      error "spare cells: no master for $kind"
    }
    foreach pattern $kit_dont_use {
      if {[string match $pattern [$master getName]]} {
        error "spare cells: [$master getName] is barred by $pattern"
      }
    }
    if {[$master findMTerm SI] ne "NULL"} {
      error "spare cells: [$master getName] is a scan cell"
    }
  }
  return $masters
}

# Findings of check_setup -verbose without the pins of spares. A finding whose
# every listed pin is a spare's goes as a whole.
proc without_spares {findings} {
  set kept {}
  set finding {}
  set spares 0
  foreach line [concat [split $findings "\n"] [list ""]] {
    if {[regexp {^\s+(\S+)/[^/\s]+$} $line -> inst] && [llength $finding]} {
      if {[is_spare $inst]} {
        incr spares
      } else {
        lappend finding $line
      }
      continue
    }
    if {[llength $finding] && ($spares == 0 || [llength $finding] > 1)} {
      lappend kept {*}$finding
    }
    set finding [expr {[string trim $line] eq "" ? {} : [list $line]}]
    set spares 0
  }
  return [join $kept "\n"]
}

# INSERTION
# Runs after global placement and the scan stitch. A grid point on a block or
# a region moves to the nearest row that holds the cluster. Points whose place
# has no own cell within spare_reach are dropped, and a point that lands within
# half a pitch of a cluster already kept joins it, the least moved point
# first. Detailed placement legalizes the cells later.
proc insert_spares {} {
  global spare_pitch spare_reach spare_area_limit kit_tie_low kit_row_height
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {$kit_row_height * $dbu}]
  set masters [spare_masters]
  set width 0
  set area 0.0
  dict for {kind master} $masters {
    incr width [$master getWidth]
    set area [expr {$area + [master_area $master]}]
  }

  # GRID
  set core [$block getCoreArea]
  set pitch [expr {double($spare_pitch) * $dbu}]
  set columns [expr {max(1, int(ceil([$core dx] / $pitch)))}]
  set rows [expr {max(1, int(ceil([$core dy] / $pitch)))}]
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($rows)}]

  set pieces [spare_free_rows $width]
  set centers [lmap inst [own_cells] { box_center [$inst getBBox] }]
  set reach [expr {$spare_reach * $dbu}]
  set candidates {}
  set dropped 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
      lassign [spare_place $x $y $width $pieces] left bottom orient
      set middle_x [expr {$left + $width / 2.0}]
      set middle_y [expr {$bottom + $row_height / 2.0}]
      set near 0
      foreach center $centers {
        if {hypot([lindex $center 0] - $middle_x, [lindex $center 1] - $middle_y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr dropped
        continue
      }
      set move [expr {hypot($middle_x - $x, $middle_y - $y)}]
      lappend candidates [list $column $row $left $bottom $orient $middle_x $middle_y $move]
    }
  }

  set kept {}
  set joined 0
  set moved 0
  set farthest 0.0
  foreach candidate [lsort -real -index 7 $candidates] {
    lassign $candidate column row left bottom orient middle_x middle_y move
    set alone 1
    foreach other $kept {
      if {hypot([lindex $other 5] - $middle_x, [lindex $other 6] - $middle_y) < $pitch / 2.0} {
        set alone 0
        break
      }
    }
    if {!$alone} {
      incr joined
      continue
    }
    lappend kept $candidate
    if {$move > $row_height} {
      incr moved
      set farthest [expr {max($farthest, $move / $dbu)}]
    }
  }

  # CELLS
  # Every cell of a cluster starts side by side in one row from the place found.
  set count 0
  set held {}
  foreach candidate [lsort -integer -index 1 [lsort -integer -index 0 $kept]] {
    lassign $candidate column row left bottom orient
    set prefix spare_${column}_$row
    set net [odb::dbNet_create $block ${prefix}_low]
    lappend held $net
    set x $left
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie"} {
          if {[[$iterm getMTerm] getName] eq [lindex $kit_tie_low 1]} {
            $iterm connect $net
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      # A flip-flop held by dont_touch stops the clock tree builder.
      if {$kind ne "flop"} {
        lappend held $inst
      }
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr count
    }
  }
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }

  set own [expr {[std_cell_area] - [llength $kept] * $area}]
  set share [expr {[llength $kept] * $area / $own}]
  puts [format "spare grid: %d x %d points at %.2f x %.2f um, %d clusters, %d moved off blocks or regions (up to %.1f um), %d joined a neighbour, %d with no own cell within %.0f um" \
          $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $kept] $moved $farthest $joined $dropped $spare_reach]
  puts [format "spare cells: %d cells, %.2f um2, %.2f %% of %.1f um2 of own cells" $count [expr {[llength $kept] * $area}] \
          [expr {100.0 * $share}] $own]
  if {$share > $spare_area_limit} {
    error [format "spare cells take %.2f %% of the cell area, more than %.1f %%" [expr {100.0 * $share}] [expr {100.0 * $spare_area_limit}]]
  }
}

# LIST AND COVERAGE
# spares.txt in the build folder holds each spare with its master and place
# in um after detailed placement, and the later stages check against it.
proc record_spares {stage} {
  global build_dir report_dir spare_cells spare_reach kit_row_height
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set spares [lmap name [lsort -dictionary $names] { $block findInst $name }]

  set file [open $build_dir/spares.txt w]
  set area 0.0
  set kinds [dict create]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set area [expr {$area + [master_area [$inst getMaster]]}]
    regexp {_([a-z]+)$} [$inst getName] -> kind
    if {[dict exists $spare_cells $kind]} {
      dict lappend kinds $kind [box_center [$inst getBBox]]
    }
  }
  close $file

  # Distance from the centre of each own cell to the centre of the nearest
  # spare of each kind. A cell with no row within reach that could hold a
  # cluster, such as a port buffer in the top's full edge columns, is counted
  # apart.
  set width 0
  dict for {kind master} [spare_masters] {
    incr width [$master getWidth]
  }
  set reach [expr {$spare_reach * $dbu}]
  set pieces [spare_free_rows $width]
  set worst 0.0
  set worst_cell ""
  set worst_kind ""
  set beyond 0
  set unserved 0
  set own [own_cells]
  foreach inst $own {
    lassign [box_center [$inst getBBox]] x y
    set farthest 0.0
    dict for {kind centers} $kinds {
      set nearest Inf
      foreach center $centers {
        set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_kind $kind
      }
    }
    set farthest [expr {$farthest / $dbu}]
    if {$farthest > $spare_reach} {
      incr beyond
      lassign [spare_place $x $y $width $pieces] left bottom
      if {hypot($left + $width / 2.0 - $x, $bottom + $kit_row_height * $dbu / 2.0 - $y) > $reach} {
        incr unserved
        continue
      }
    }
    if {$farthest > $worst} {
      set worst $farthest
      set worst_cell [$inst getName]
      set worst_kind $farthest_kind
    }
  }

  set clusters [llength [lsort -unique [lmap inst $spares { spare_cluster [$inst getName] }]]]
  set own_area [expr {[std_cell_area] - $area}]
  set summary [open $report_dir/${stage}_spares.txt w]
  puts $summary [format "%-24s %d" "spare clusters" $clusters]
  puts $summary [format "%-24s %d, %.2f um2" "spare cells" [llength $spares] $area]
  puts $summary [format "%-24s %.2f %% of %.1f um2" "spare area share" [expr {100.0 * $area / $own_area}] $own_area]
  puts $summary [format "%-24s %.1f um (%s to its nearest %s)" "farthest own cell" $worst $worst_cell $worst_kind]
  puts $summary [format "%-24s %d of %d beyond %.0f um, %d of them with no free row within reach" \
                   "own cells out of reach" $beyond [llength $own] $spare_reach $unserved]
  close $summary
  puts "spare list: [llength $spares] cells of $clusters clusters in $build_dir/spares.txt"
}

# CHECK
# Every spare of the list is still there with its master, drives nothing,
# has each input on its cluster's tie net and is on no scan chain. Gates and
# tie cells keep dont_touch. Any fault stops the stage.
proc check_spares {} {
  global build_dir kit_tie_low
  set block [ord::get_db_block]
  set list_file $build_dir/spares.txt
  set chain_file $build_dir/scan_chains.txt
  foreach path [list $list_file $chain_file] {
    if {![file exists $path]} {
      error "spare check: $path is missing"
    }
  }

  set chained [dict create]
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+[01] (\S+)$} $line -> name]} {
      dict set chained $name 1
    }
  }
  close $file

  set expected [dict create]
  set file [open $list_file]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) (\S+) -?[\d.]+ -?[\d.]+$} $line -> name master] || ![is_spare $name]} {
      close $file
      error "spare check: $list_file has a line that is not understood: $line"
    }
    dict set expected $name $master
  }
  close $file
  if {[dict size $expected] == 0} {
    error "spare check: $list_file lists no spares"
  }

  set faults {}
  dict for {name master} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name ($master) is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
      continue
    }
    set tie [spare_cluster $name]_low
    set tie_cell [expr {$master eq [lindex $kit_tie_low 0]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      if {[$iterm isOutputSignal] && $tie_cell} {
        if {$net eq "NULL" || [$net getName] ne $tie} {
          lappend faults "$name/$pin drives $net_name, not $tie"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
          lappend faults "$name/$pin drives $net_name"
        }
      } elseif {$net eq "NULL" || [$net getName] ne $tie} {
        lappend faults "$name/$pin is on $net_name, not $tie"
      }
    }
    if {[dict exists $chained $name] || [$inst findITerm SI] ne "NULL"} {
      lappend faults "$name is on a scan chain"
    }
    if {![string match *_flop $name]} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name has lost dont_touch"
      }
      if {$tie_cell && [$block findNet $tie] ne "NULL" && ![[$block findNet $tie] isDoNotTouch]} {
        lappend faults "$tie has lost dont_touch"
      }
    }
  }

  # Spares outside the list, such as copies made by a repair. Spares that a
  # metal-only ECO has put to use are listed apart and are not checked.
  set used [used_spares]
  foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]] && ![dict exists $expected [$inst getName]] && [$inst getName] ni $used} {
      lappend faults "[$inst getName] is not in $list_file"
    }
  }

  if {[llength $faults]} {
    set text [join [lrange $faults 0 5] "; "]
    if {[llength $faults] > 6} {
      append text "; and [expr {[llength $faults] - 6}] more"
    }
    error "spare check: $text"
  }
  set text "spare check: [dict size $expected] spares as listed, outputs open, inputs tied low, on no scan chain"
  if {[llength $used]} {
    append text ", [llength $used] in use"
  }
  puts $text
}

# Spares in use since a metal-only ECO, from spares_used.txt in the build
# folder
proc used_spares {} {
  global build_dir
  set path $build_dir/spares_used.txt
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    if {![is_spare $name]} {
      error "spare check: $path has a line that is not understood: $name"
    }
  }
  return $names
}
