set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {int(round($microns * $dbu))}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Largest multiple of grid at or below value, in database units
proc snap {value grid} {
  return [expr {int(floor($value / double($grid))) * $grid}]
}

# PARTITION OUTLINES
# The outlines are the sizes of the partitions' abstracts, which are written
# from their own databases, so the die follows any change in their floorplans.
set group_master [[$block findInst [lindex $group_instances 0]] getMaster]
set turn_master [[$block findInst $turn_instance] getMaster]
set group_width [$group_master getWidth]
set group_height [$group_master getHeight]
set turn_width [$turn_master getWidth]
set turn_height [$turn_master getHeight]

# OUTLINE
# Partitions sit on the pitch of the pin layer, so that their edge pins fall on
# the top's tracks. Two pitches of slack keep them inside the core after that.
# The core's west and east ends are the edge columns, each one tap and one port
# buffer wide and kept off the partitions by the strip's halo.
set site_width [dbu $kit_site_width]
set row_height [dbu $kit_row_height]
set pin_pitch [[[ord::get_db_tech] findLayer $edge_pin_layer] getPitch]
set tap_width [[[ord::get_db] findMaster $kit_tap_cell] getWidth]
set edge_width [expr {$tap_width + [[[ord::get_db] findMaster $edge_buffer_cell] getWidth]}]
set halo_width [expr {int(ceil([dbu $strip_halo] / double($site_width))) * $site_width}]
set edge_band [expr {$edge_width + $halo_width}]
set group_step [expr {int(ceil(($group_height + [dbu $group_channel]) / double($pin_pitch))) * $pin_pitch}]
set group_count [llength $group_instances]
set column_height [expr {$group_count * $group_step - ($group_step - $group_height)}]
set tallest [expr {max($column_height, $turn_height) + 2 * $pin_pitch}]
set rows [expr {int(ceil($tallest / double($row_height)))}]
set sites [expr {int(ceil((2 * $edge_band + $group_width + [dbu $strip_width] + $turn_width) / double($site_width)))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_left [expr {int(round([dbu $core_margin] / double($site_width))) * $site_width}]
set core_bottom [expr {int(round([dbu $core_margin] / double($row_height))) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
source $kit_tracks_script

# PARTITIONS
# Groups stack down the west side with group 0 at the north end, and the corner
# turn takes the east side. Both are centred on the core's height.
set column_bottom [snap [expr {$core_bottom + ($core_height - $column_height) / 2}] $pin_pitch]
set group_left [expr {$core_left + $edge_band}]
set index 0
foreach name $group_instances {
  set y [expr {$column_bottom + ($group_count - 1 - $index) * $group_step}]
  place_macro -macro_name $name -location [list [microns $group_left] [microns $y]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

set turn_left [snap [expr {$core_right - $edge_band - $turn_width}] $site_width]
set turn_bottom [snap [expr {$core_bottom + ($core_height - $turn_height) / 2}] $pin_pitch]
place_macro -macro_name $turn_instance -location [list [microns $turn_left] [microns $turn_bottom]] \
  -orientation R0 -exact
[$block findInst $turn_instance] setPlacementStatus FIRM

set strip_left [expr {$group_left + int(ceil(($group_width + [dbu $strip_halo]) / double($site_width))) * $site_width}]
set strip_right [expr {$core_left + [snap [expr {$turn_left - [dbu $strip_halo] - $core_left}] $site_width]}]
set strip_sites [expr {($strip_right - $strip_left) / $site_width}]
set east_margin [expr {$die_width - $turn_left - $turn_width}]
puts [format "outline: die %.3f x %.3f um (%.3f to 1), margins %.3f um west and %.3f um east with edge columns\
 of %.3f um, groups %.3f x %.3f um with %.3f um channels, corner turn %.3f x %.3f um, strip %.3f um" \
        [microns $die_width] [microns $die_height] [expr {double($die_height) / $die_width}] \
        [microns $group_left] [microns $east_margin] [microns $edge_width] \
        [microns $group_width] [microns $group_height] [microns [expr {$group_step - $group_height}]] \
        [microns $turn_width] [microns $turn_height] [microns [expr {$turn_left - $group_left - $group_width}]]]

# STRIP ROWS
# Every row is cut back to the strip between the group column and the corner
# turn, so that no cell of the top lands in a channel or over a partition.
set row_orient [dict create]
foreach row [$block getRows] {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $strip_left $y $orient HORIZONTAL $strip_sites $site_width
  dict set row_orient $y $orient
}

# TAPS
# The halo is the strip's own, which the rows already keep. tapcell's default
# would cut them back by another 2 um on either side.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $strip_halo -halo_width_y $strip_halo

# PINS
# Pin of a partition on a net, or an empty string
proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

proc pin_height {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts each port on an edge level with the partition pin on its net.
proc place_level_with_partition {ports edge} {
  global block edge_pin_layer die_width
  set x [expr {$edge eq "west" ? 0.0 : [microns $die_width]}]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set iterm [partition_pin $net]
    if {$iterm eq "" || [$net getITermCount] != 1} {
      error "floorplan: port $port is not wired straight to a partition pin"
    }
    place_pin -pin_name $port -layer $edge_pin_layer -location [list $x [pin_height $iterm]] -force_to_die_boundary
  }
}

# place_pin reports every pin that it moves onto a track.
suppress_message PPL 70

# WEST EDGE
# ADC bits in group and slice order, each level with the group pin that it
# feeds. The clock enters at mid-height, in the middle channel.
for {set group 0} {$group < $group_count} {incr group} {
  place_level_with_partition [bus_bits adc_group$group] west
}
place_pin -pin_name adc_clk -layer $edge_pin_layer -location [list 0.0 [microns [expr {$die_height / 2}]]] \
  -force_to_die_boundary
# The ADC's reset enters beside its clock.
place_pin -pin_name adc_rst_n -layer $edge_pin_layer \
  -location [list 0.0 [expr {[microns [expr {$die_height / 2}]] - 0.576}]] -force_to_die_boundary

# EAST EDGE
# Engine streams in engine order, each bit level with the corner-turn pin
# that drives it.
for {set engine 0} {$engine < 4} {incr engine} {
  place_level_with_partition [concat [bus_bits mlse${engine}_data] mlse${engine}_valid mlse${engine}_first] east
}

# NORTH EDGE
# Register port, its reset and scan, centred over the strip
set north_ports [concat reg_rst_n reg_clk reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] \
                   reg_ack [bus_bits reg_rdata] scan_en [bus_bits scan_in] [bus_bits scan_out]]
set north_span [expr {[llength $north_ports] * $north_pin_pitch}]
set strip_middle [microns [expr {($strip_left + $strip_right) / 2}]]
set die_width_um [microns $die_width]
set north_from [expr {($strip_middle - $north_span / 2) / $die_width_um}]
set north_to [expr {($strip_middle + $north_span / 2) / $die_width_um}]
place_ports_along north $north_ports $north_pin_layer $north_from $north_to
unsuppress_message PPL 70

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edge"
  }
}

# EDGE COLUMNS
# Every data port on the west and east edges, and the ADC reset, gets a buffer
# of its own in a short row at that end of the core, level with its pin, so
# that the wire from the port through the buffer to the partition pin stays on
# one track. Each such row is one tap and one buffer wide, with the tap at the
# die edge, so placement finds no free site in it. tapcell leaves rows this
# short untapped. The partition pins lie at least 0.288 um apart, more than a
# row, so no two ports share one.
set edge_site [[lindex [$block getRows] 0] getSite]
set edge_sites [expr {$edge_width / $site_width}]
set west_column $core_left
set east_column [expr {$core_right - $edge_width}]
set edge_rows [dict create]

# The buffers and their nets are held, because the repairs would otherwise
# size a buffer out of its row or pad the ADC nets ahead of the groups.
proc buffer_at_edge {port side} {
  global block edge_buffer_cell edge_site edge_sites edge_rows row_orient kit_tap_cell
  global core_bottom row_height site_width west_column east_column edge_width tap_width
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $row_height}]
  if {[dict exists $edge_rows $side,$row]} {
    error "floorplan: $port shares its $side edge row with [dict get $edge_rows $side,$row]"
  }
  dict set edge_rows $side,$row $port
  set y [expr {$core_bottom + $row * $row_height}]
  set orient [dict get $row_orient $y]
  if {$side eq "west"} {
    set row_x $west_column
    set tap_x $west_column
    set buffer_x [expr {$west_column + $tap_width}]
  } else {
    set row_x $east_column
    set tap_x [expr {$east_column + $edge_width - $tap_width}]
    set buffer_x $east_column
  }
  odb::dbRow_create $block EDGE_${side}_$row $edge_site $row_x $y $orient HORIZONTAL $edge_sites $site_width
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $kit_tap_cell] EDGE_TAP_${side}_$row]
  $tap setOrient $orient
  $tap setLocation $tap_x $y
  $tap setPlacementStatus LOCKED

  set buffer [insert_buffer -buffer_cell $edge_buffer_cell -net [[$bterm getNet] getName] \
                -buffer_name ${side}_port_buffer -net_name ${side}_port_net \
                -location [list [microns $buffer_x] [microns $y]]]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $buffer_x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  return $inst
}

for {set group 0} {$group < $group_count} {incr group} {
  foreach port [bus_bits adc_group$group] {
    [[[buffer_at_edge $port west] findITerm Y] getNet] setDoNotTouch 1
  }
}
for {set engine 0} {$engine < 4} {incr engine} {
  foreach port [concat [bus_bits mlse${engine}_data] mlse${engine}_valid mlse${engine}_first] {
    [[[buffer_at_edge $port east] findITerm A] getNet] setDoNotTouch 1
  }
}
# The reset's long net on to its synchronizer stays open to repair.
buffer_at_edge adc_rst_n west
puts "edge columns: [dict size $edge_rows] port buffers, each in a row of [microns $edge_width] um with its tap"

# POWER GRID
# Rails and M5 straps in the strip and the edge columns, M8 and M9 straps over
# the whole die
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
foreach layer $kit_rail_layers {
  add_pdn_stripe -grid top -layer $layer -width $kit_rail_width -followpins
}
add_pdn_connect -grid top -layers $kit_rail_layers
# The strip's straps keep their place in the strip, whose offset from the core
# grows by the west edge column. Each edge column gets one pair of its own.
lassign $strip_straps layer width spacing pitch offset
add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$offset + [microns $edge_band]}]
set pair [expr {2 * [dbu $width] + [dbu $spacing]}]
add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
  -pitch [microns [expr {$east_column - $west_column}]] -offset [microns [expr {($edge_width - $pair) / 2}]] \
  -number_of_straps 2
add_pdn_connect -grid top -layers [list [lindex $kit_rail_layers end] $layer]
foreach strap $top_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}

# The deck wants 45 nm between V6 cuts, more than the LEF's 34 nm, and more
# room between V8 cuts than pdngen leaves, so the stacks through V6 and the M8
# to M9 vias get wider cut pitches. A stack down to M5 takes at most four rows
# of cuts, because over the groups its M6 and M7 pads block the bus.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The groups' M5 straps and the corner turn's M6 straps are their supply pins.
# M8 crosses the groups' straps and is stacked down to them. It runs parallel
# to the corner turn's, so that partition gets M7 straps of its own between the
# two. A stack from M6 to M9 would cut the M8 straps short at its edge, because
# pdngen clears a macro grid's inner layers of the core's straps.
define_pdn_grid -name groups -macro -cells [$group_master getName]
add_pdn_connect -grid groups -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
define_pdn_grid -name turn -macro -cells [$turn_master getName]
lassign $turn_straps layer width spacing pitch offset
add_pdn_stripe -grid turn -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid turn -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid turn -layers {M7 M8}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# SCAN SWAP
# Made here, ahead of the stage's own, so that the bus stations are placed at
# the width of their scan cells. The stage's swap then finds none left.
scan_swap

# BUS STATIONS
# Follows a cell's output through inverters and buffers to a partition pin.
proc driven_partition_pin {inst} {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set pin [partition_pin $net]
    if {$pin ne ""} {
      return $pin
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isSequential]} continue
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        foreach other [$load getITerms] {
          if {[$other isOutputSignal]} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Sites taken in each row of the strip, as intervals keyed by the row's height
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fixes a cell in the free sites of the strip row nearest a height, searching
# inward from one side of the strip. Returns how many rows it had to move.
proc place_in_row {inst height side} {
  global taken row_orient core_bottom row_height rows strip_left strip_right site_width edge_gap
  set width [[$inst getMaster] getWidth]
  set east_room [expr {$strip_right - [dbu $edge_gap] - $width - $strip_left}]
  set east_start [expr {$strip_left + [snap $east_room $site_width]}]
  set west_start [expr {$strip_left + int(ceil([dbu $edge_gap] / double($site_width))) * $site_width}]
  set wanted [expr {int(floor(([dbu $height] - $core_bottom) / double($row_height)))}]
  for {set step 0} {$step < $rows} {incr step} {
    foreach row [lsort -integer -unique [list [expr {$wanted - $step}] [expr {$wanted + $step}]]] {
      if {$row < 0 || $row >= $rows} continue
      set y [expr {$core_bottom + $row * $row_height}]
      set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set left [expr {$side eq "east" ? $east_start : $west_start}]
      while {$left >= $strip_left && $left + $width <= $strip_right} {
        set clash ""
        foreach interval $intervals {
          lassign $interval from to
          if {$from < $left + $width && $to > $left} {
            set clash $interval
            break
          }
        }
        if {$clash eq ""} {
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $left [expr {$left + $width}]]
          return $step
        }
        lassign $clash from to
        if {$side eq "east"} {
          set left [expr {$strip_left + [snap [expr {$from - $width - $strip_left}] $site_width]}]
        } else {
          set left [expr {$strip_left + int(ceil(($to - $strip_left) / double($site_width))) * $site_width}]
        }
      }
    }
  }
  error "floorplan: no room in the strip for [$inst getName]"
}

# Each station sits in the row of the corner-turn pin that it feeds, as far
# east as the row allows, so that the long wire is the one from the group and
# the hop into the corner turn stays within the strip. Where the row is full,
# the nearest row with room takes it.
set stations 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match $station_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [driven_partition_pin $inst]
  if {$pin eq ""} {
    error "floorplan: station [$inst getName] feeds no corner-turn pin"
  }
  if {[place_in_row $inst [pin_height $pin] east] > 1} {
    incr moved
  }
  incr stations
}
puts "bus stations: $stations placed, $moved more than a row away from their pin"

# RESET COPIES
# The last stage of the reset pipeline has one synchronizer per partition. The
# flop that drives a partition's rst_n sits beside that pin, on the side of the
# strip that faces the partition.
set pinned_synchronizers {}
foreach inst [$block getInsts] {
  if {![string match $reset_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [driven_partition_pin $inst]
  if {$pin eq ""} continue
  set side [expr {[[[$pin getInst] getMaster] getName] eq [$turn_master getName] ? "east" : "west"}]
  place_in_row $inst [pin_height $pin] $side
  lappend pinned_synchronizers [join [lrange [split [$inst getName] .] 0 end-1] .]
  puts "reset copy [$inst getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# REGISTER BLOCK AND FRAME TIMING
# The register block takes the north end of the strip, beside the register
# port pins, and the frame timer and the rest of the reset pipeline the middle,
# beside the clock root. Only the named cells of each are fenced, and the logic
# between them follows by placement. Each fence is sized from its cells' area.
proc fence_modules {name modules centre} {
  global block strip_left strip_right core_top region_fill pinned_synchronizers
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name_path [$inst getName]
    if {[$inst getRegion] ne "NULL" || [$inst isFixed]} continue
    if {[lsearch -exact $pinned_synchronizers [join [lrange [split $name_path .] 0 end-1] .]] >= 0} continue
    foreach module $modules {
      if {[string match $module.* $name_path]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        break
      }
    }
  }
  set height [expr {int(ceil($area / $region_fill / ($strip_right - $strip_left)))}]
  set top [expr {min($core_top, $centre + $height / 2)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $strip_left [expr {$top - $height}] $strip_right $top
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "fence %s: %d cells, %.1f um tall" $name [llength $members] [microns $height]]
}
fence_modules register_block $register_modules $core_top
fence_modules frame_timing $middle_modules [expr {$die_height / 2}]

# STRIP USE
# Every cell but the partitions and the edge columns' own goes to the strip.
set strip_area [expr {double($strip_right - $strip_left) * $core_height}]
set taken_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || ([$inst isPlaced] && ([$box xMax] <= $west_column + $edge_width || [$box xMin] >= $east_column))} {
    continue
  }
  set taken_area [expr {$taken_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "strip: %.3f x %.3f um of rows, %.1f %% taken by cells and taps" \
        [microns [expr {$strip_right - $strip_left}]] [microns $core_height] \
        [expr {100.0 * $taken_area / $strip_area}]]
