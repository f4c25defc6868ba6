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
# The core's south and north ends are the edge bands, each a few rows of port
# buffers and taps, kept off the partitions by the strip's halo.
set site_width [dbu $kit_site_width]
set row_height [dbu $kit_row_height]
set pin_pitch [[[ord::get_db_tech] findLayer $edge_pin_layer] getPitch]
set halo_height [expr {int(ceil([dbu $strip_halo] / double($row_height))) * $row_height}]
set north_gap [expr {int(ceil([dbu $north_band_clearance] / double($row_height))) * $row_height}]
set edge_height [expr {$edge_band_rows * $row_height}]
set group_step [expr {int(ceil(($group_width + [dbu $group_channel]) / double($pin_pitch))) * $pin_pitch}]
set group_count [llength $group_instances]
set row_width [expr {$group_count * $group_step - ($group_step - $group_width)}]
set widest [expr {max($row_width, $turn_width) + 2 * $pin_pitch}]
set sites [expr {int(ceil($widest / double($site_width)))}]
set strip_rows [expr {int(ceil([dbu $strip_height] / double($row_height)))}]
set rows [expr {int(ceil((2 * $edge_height + $halo_height + $north_gap + $group_height + $turn_height) / double($row_height))) + $strip_rows}]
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
# Groups stand side by side along the south side with group 0 at the west end,
# and the corner turn takes the north side. Both are centred on the core's
# width.
set row_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] $pin_pitch]
set group_bottom [expr {$core_bottom + $edge_height + $halo_height}]
set index 0
foreach name $group_instances {
  set x [expr {$row_left + $index * $group_step}]
  place_macro -macro_name $name -location [list [microns $x] [microns $group_bottom]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

set turn_left [snap [expr {$core_left + ($core_width - $turn_width) / 2}] $pin_pitch]
set turn_bottom [expr {$core_top - $edge_height - $north_gap - $turn_height}]
place_macro -macro_name $turn_instance -location [list [microns $turn_left] [microns $turn_bottom]] \
  -orientation R0 -exact
[$block findInst $turn_instance] setPlacementStatus FIRM

# The strip's rows lie between the group row and the corner turn, clear of
# both by the halo.
set strip_bottom [expr {$core_bottom + int(ceil(($group_bottom + $group_height + [dbu $strip_halo] - $core_bottom) / double($row_height))) * $row_height}]
set strip_top [expr {$core_bottom + [snap [expr {$turn_bottom - [dbu $strip_halo] - $core_bottom}] $row_height]}]
set strip_left $core_left
set strip_right $core_right
puts [format "outline: die %.3f x %.3f um (%.0f um2), groups %.3f x %.3f um at a %.3f um step, corner turn %.3f x %.3f um,\
 strip %.3f um of rows, edge bands of %d rows" \
        [microns $die_width] [microns $die_height] [expr {[microns $die_width] * [microns $die_height]}] \
        [microns $group_width] [microns $group_height] [microns $group_step] \
        [microns $turn_width] [microns $turn_height] [microns [expr {$strip_top - $strip_bottom}]] $edge_band_rows]

# ROWS
# Rows stay only in the strip and in the edge bands, so that no cell of the
# top lands in a channel or over a partition. tapcell cuts the edge bands'
# rows back to the channels, as if the partitions reached over them, so the
# bands get their rows and taps after it.
set row_orient [dict create]
set row_site [[lindex [$block getRows] 0] getSite]
set south_band_top [expr {$core_bottom + $edge_height}]
set north_band_bottom [expr {$core_top - $edge_height}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_orient $y [$row getOrient]
  if {$y >= $strip_bottom && $y < $strip_top} continue
  odb::dbRow_destroy $row
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $strip_halo -halo_width_y $strip_halo

set tap_master [[ord::get_db] findMaster $kit_tap_cell]
set tap_width [$tap_master getWidth]
set band_taps 0
for {set row 0} {$row < $edge_band_rows} {incr row} {
  foreach y [list [expr {$core_bottom + $row * $row_height}] [expr {$core_top - ($row + 1) * $row_height}]] {
    set orient [dict get $row_orient $y]
    odb::dbRow_create $block EDGE_ROW_$y $row_site $core_left $y $orient HORIZONTAL $sites $site_width
    set spots [list $core_left [expr {$core_right - $tap_width}]]
    for {set x [expr {$core_left + [dbu $tap_distance]}]} {$x < $core_right - [dbu $tap_distance] / 2} {incr x [dbu $tap_distance]} {
      lappend spots [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    }
    foreach x $spots {
      set tap [odb::dbInst_create $block $tap_master EDGE_TAP_${y}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr band_taps
    }
  }
}
puts "edge bands: $edge_band_rows rows at each edge, $band_taps taps"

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

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Puts each port on an edge in line with the partition pin on its net.
proc place_in_line_with_partition {ports edge} {
  global block edge_pin_layer die_height
  set y [expr {$edge eq "south" ? 0.0 : [microns $die_height]}]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set iterm [partition_pin $net]
    if {$iterm eq "" || [$net getITermCount] != 1} {
      error "floorplan: port $port is not wired straight to a partition pin"
    }
    place_pin -pin_name $port -layer $edge_pin_layer -location [list [pin_x $iterm] $y] -force_to_die_boundary
  }
}

# place_pin reports every pin that it moves onto a track.
suppress_message PPL 70

# SOUTH EDGE
# ADC bits in group and slice order, each in line with the group pin that it
# feeds. The clock enters at mid-width, in the middle channel.
for {set group 0} {$group < $group_count} {incr group} {
  place_in_line_with_partition [bus_bits adc_group$group] south
}
set middle_x [microns [expr {$die_width / 2}]]
place_pin -pin_name adc_clk -layer $edge_pin_layer -location [list $middle_x 0.0] -force_to_die_boundary
# The ADC's reset enters beside its clock.
place_pin -pin_name adc_rst_n -layer $edge_pin_layer -location [list [expr {$middle_x - 0.576}] 0.0] \
  -force_to_die_boundary

# NORTH EDGE
# Engine streams in engine order, each bit in line with the corner-turn pin
# that drives it.
for {set engine 0} {$engine < 4} {incr engine} {
  place_in_line_with_partition [concat [bus_bits mlse${engine}_data] mlse${engine}_valid mlse${engine}_first] north
}

# WEST EDGE
# Register port, its reset and scan, centred on the strip, register port
# first from the north
set west_ports [concat reg_rst_n reg_clk reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] \
                  reg_ack [bus_bits reg_rdata] scan_en [bus_bits scan_in] [bus_bits scan_out]]
set west_span [expr {[llength $west_ports] * $west_pin_pitch}]
set strip_middle [microns [expr {($strip_bottom + $strip_top) / 2}]]
set die_height_um [microns $die_height]
set west_from [expr {1.0 - ($strip_middle + $west_span / 2) / $die_height_um}]
set west_to [expr {1.0 - ($strip_middle - $west_span / 2) / $die_height_um}]
place_ports_along west $west_ports $west_pin_layer $west_from $west_to
unsuppress_message PPL 70

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edge"
  }
}

# Sites taken in each row, as intervals keyed by the row's height
set taken [dict create]
proc mark_taken {} {
  global block taken
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
mark_taken

# Free left edge in one row nearest a wanted left edge, or an empty string
proc free_spot {y wanted width from to} {
  global taken site_width
  set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set best ""
  set wanted [expr {$from + int(round(($wanted - $from) / double($site_width))) * $site_width}]
  for {set step 0} {$step * $site_width <= $to - $from} {incr step} {
    foreach left [list [expr {$wanted - $step * $site_width}] [expr {$wanted + $step * $site_width}]] {
      if {$left < $from || $left + $width > $to} continue
      set clash 0
      foreach interval $intervals {
        lassign $interval low high
        if {$low < $left + $width && $high > $left} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $left
      }
    }
  }
  return ""
}

# Fixes a cell at the free spot nearest x in the first of the rows that has
# one within reach, or else the nearest in any of them.
proc place_near {inst x row_heights reach} {
  global taken row_orient strip_left strip_right
  set width [[$inst getMaster] getWidth]
  set wanted [expr {[dbu $x] - $width / 2}]
  set best ""
  foreach y $row_heights {
    set left [free_spot $y $wanted $width $strip_left $strip_right]
    if {$left eq ""} continue
    set distance [expr {abs($left - $wanted)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $y $left $distance]
    }
    if {$distance <= [dbu $reach]} break
  }
  if {$best eq ""} {
    error "floorplan: no room for [$inst getName]"
  }
  lassign $best y left
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $left [expr {$left + $width}]]
}

# EDGE BANDS
# Every data port on the south and north edges, and the ADC reset, gets a
# buffer of its own in the band at that edge, in line with its pin, so that
# the wire from the port through the buffer to the partition pin stays short
# and straight. The buffers and their nets are held, because the repairs would
# otherwise size a buffer out of its place or pad the ADC nets ahead of the
# groups.
set south_rows {}
set north_rows {}
for {set row 0} {$row < $edge_band_rows} {incr row} {
  lappend south_rows [expr {$core_bottom + $row * $row_height}]
  lappend north_rows [expr {$core_top - ($row + 1) * $row_height}]
}

proc buffer_at_edge {port side} {
  global block edge_buffer_cell south_rows north_rows
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell $edge_buffer_cell -net [[$bterm getNet] getName] \
                -buffer_name ${side}_port_buffer -net_name ${side}_port_net -location [list $x 0]]
  set inst [$block findInst [get_full_name $buffer]]
  place_near $inst $x [expr {$side eq "south" ? $south_rows : $north_rows}] 0.6
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  return $inst
}

set edge_buffers 0
for {set group 0} {$group < $group_count} {incr group} {
  foreach port [bus_bits adc_group$group] {
    [[[buffer_at_edge $port south] findITerm Y] getNet] setDoNotTouch 1
    incr edge_buffers
  }
}
for {set engine 0} {$engine < 4} {incr engine} {
  foreach port [concat [bus_bits mlse${engine}_data] mlse${engine}_valid mlse${engine}_first] {
    [[[buffer_at_edge $port north] findITerm A] getNet] setDoNotTouch 1
    incr edge_buffers
  }
}
# The reset's long net on to its synchronizer stays open to repair.
buffer_at_edge adc_rst_n south
incr edge_buffers
puts "edge bands: $edge_buffers port buffers in $edge_band_rows rows at each edge"

# Soft placement blockages keep the spares and global placement out of the
# bands. A hard one would fail the placement check on the buffers and taps
# already fixed there.
foreach {bottom top} [list $core_bottom $south_band_top $north_band_bottom $core_top] {
  [odb::dbBlockage_create $block $core_left $bottom $core_right $top] setSoft
}

# POWER GRID
# Rails and M5 straps in the strip and the edge bands, M8 and M9 straps over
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
lassign $strip_straps layer width spacing pitch offset
add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid top -layers [list [lindex $kit_rail_layers end] $layer]

# The die's M8 pairs must leave both edge bands in a gap for the bands' own
# pairs. Their offset is the one, on a 0.054 um step, that keeps the bands'
# pairs farthest from them.
lassign $band_straps band_layer band_width band_spacing
set band_pair [expr {2 * $band_width + $band_spacing}]
set core_height_um [microns $core_height]
set edge_height_um [microns $edge_height]
set band_pairs [list [list 0.0 $edge_height_um] [list [expr {$core_height_um - $edge_height_um}] $core_height_um]]
lassign [lsearch -inline -index 0 $top_straps M8] layer width spacing pitch
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step * 0.054 < $pitch} {incr step} {
  set offset [expr {$step * 0.054}]
  set clearance 1e9
  foreach band $band_pairs {
    lassign $band low high
    for {set start [expr {$offset - 2 * $pitch}]} {$start < $core_height_um + $pitch} {set start [expr {$start + $pitch}]} {
      foreach strap_low [list $start [expr {$start + $width + $spacing}]] {
        set strap_high [expr {$strap_low + $width}]
        set gap [expr {max($strap_low - $high, $low - $strap_high)}]
        set clearance [expr {min($clearance, $gap)}]
      }
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
set top_straps [lmap strap $top_straps {
  expr {[lindex $strap 0] eq "M8" ? [lreplace $strap 4 4 $best_offset] : $strap}
}]
puts [format "power: M8 pairs at offset %.3f um, %.3f um clear of the edge bands" $best_offset $best_clearance]
foreach strap $top_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}

# No M8 strap of the die's pattern passes over the edge bands, so each band
# gets an M8 pair of its own over its rows, which the M9 straps cross.
lassign $band_straps layer width spacing
set pair [expr {2 * [dbu $width] + [dbu $spacing]}]
add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
  -pitch [microns [expr {$core_height - $edge_height}]] -offset [microns [expr {($edge_height - $pair) / 2}]] \
  -number_of_straps 2

# The deck wants 45 nm between V6 cuts, more than the LEF's 34 nm, and more
# room between V8 cuts than pdngen leaves, so the stacks through V6 and the M8
# to M9 vias get wider cut pitches. A stack down to M5 takes at most four rows
# of cuts, because over the groups its M6 and M7 pads block the bus.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The groups' M5 straps and the corner turn's M6 straps are their supply pins.
# M8 crosses the groups' straps and is stacked down to them. It runs parallel
# to the corner turn's, so that partition gets M7 straps of its own between the
# two.
define_pdn_grid -name groups -macro -cells [$group_master getName]
add_pdn_connect -grid groups -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
define_pdn_grid -name turn -macro -cells [$turn_master getName]
lassign $turn_straps layer width spacing pitch offset
add_pdn_stripe -grid turn -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid turn -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid turn -layers {M7 M8}

pdngen

# STRAPS AT THE PARTITION EDGES
# The partitions' pins lie on M5 along their north and south edges, and the
# core's M5 straps ran up to those edges. The router then could reach the pins
# under a strap only through the partition's obstructions (142 shorts and
# spacing faults in the first routed top, every one at a partition edge). Each
# strap therefore stops at the last rail before a partition edge, and the via
# stacks to M8 in that gap go with it.
set rail_reach [dbu 0.05]
proc clear_straps {x_low x_high y_low y_high} {
  global block
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        if {[$box isVia]} {
          if {[$box yCenter] > $y_low && [$box yCenter] < $y_high} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in {M6 M7} && [$box yCenter] > $y_low && [$box yCenter] < $y_high} {
          odb::dbSBox_destroy $box
          continue
        }
        if {$layer_name ne "M5"} continue
        set pieces {}
        if {[$box yMin] < $y_low} {
          lappend pieces [list [$box yMin] $y_low]
        }
        if {[$box yMax] > $y_high} {
          lappend pieces [list $y_high [$box yMax]]
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        lassign [list [$box xMin] [$box xMax]] left right
        odb::dbSBox_destroy $box
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer $left [lindex $piece 0] $right [lindex $piece 1] $shape
        }
      }
    }
  }
}

set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set below [expr {$core_bottom + int(floor(([$box yMin] - $core_bottom) / double($row_height))) * $row_height}]
  set above [expr {$core_bottom + int(ceil(([$box yMax] - $core_bottom) / double($row_height))) * $row_height}]
  if {$below == [$box yMin]} {
    incr below -$row_height
  }
  if {$above == [$box yMax]} {
    incr above $row_height
  }
  clear_straps [$box xMin] [$box xMax] [expr {$below + $rail_reach}] [$box yMin]
  clear_straps [$box xMin] [$box xMax] [$box yMax] [expr {$above - $rail_reach}]
  incr cleared
}
puts "power: M5 straps kept off the north and south edges of $cleared partitions"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# SCAN SWAP
# Made here, ahead of the stage's own, so that the bus stations are placed at
# the width of their scan cells. The stage's swap then finds none left.
scan_swap
mark_taken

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

# Strip rows from the north, and from the south
set strip_rows_north {}
for {set y [expr {$strip_top - $row_height}]} {$y >= $strip_bottom} {incr y -$row_height} {
  lappend strip_rows_north $y
}
set strip_rows_south [lreverse $strip_rows_north]

# Each station sits in line with the corner-turn pin that it feeds, as far
# north as the strip allows, so that the long wire is the one from the group
# and the hop into the corner turn stays within the strip. Where the rows
# nearest the corner turn are full there, the next row south takes it.
set stations 0
foreach inst [$block getInsts] {
  if {![string match $station_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [driven_partition_pin $inst]
  if {$pin eq ""} {
    error "floorplan: station [$inst getName] feeds no corner-turn pin"
  }
  place_near $inst [pin_x $pin] $strip_rows_north 1.0
  incr stations
}
puts "bus stations: $stations placed"

# RESET COPIES
# The last stage of the reset pipeline has one synchronizer per partition. The
# flop that drives a partition's rst_n sits beside that pin, on the side of the
# strip that faces the partition.
set pinned_synchronizers {}
foreach inst [$block getInsts] {
  if {![string match $reset_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [driven_partition_pin $inst]
  if {$pin eq ""} continue
  set rows [expr {[[[$pin getInst] getMaster] getName] eq [$turn_master getName] ? $strip_rows_north : $strip_rows_south}]
  place_near $inst [pin_x $pin] $rows 1.0
  lappend pinned_synchronizers [join [lrange [split [$inst getName] .] 0 end-1] .]
  puts "reset copy [$inst getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# REGISTER BLOCK AND FRAME TIMING
# The register block takes the west end of the strip, beside the register
# port pins, and the frame timer and the rest of the reset pipeline the middle,
# beside the clock root. Only the named cells of each are fenced, and the logic
# between them follows by placement. Each fence is sized from its cells' area.
proc fence_modules {name modules centre} {
  global block strip_left strip_right strip_bottom strip_top region_fill pinned_synchronizers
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
  set width [expr {int(ceil($area / $region_fill / ($strip_top - $strip_bottom)))}]
  set left [expr {max($strip_left, $centre - $width / 2)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $strip_bottom [expr {$left + $width}] $strip_top
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "fence %s: %d cells, %.1f um wide" $name [llength $members] [microns $width]]
}
fence_modules register_block $register_modules $strip_left
fence_modules frame_timing $middle_modules [expr {$die_width / 2}]

# STRIP USE
# Every cell but the partitions and the edge bands' own goes to the strip.
set strip_area [expr {double($strip_right - $strip_left) * ($strip_top - $strip_bottom)}]
set taken_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || ([$inst isPlaced] && ([$box yMax] <= $south_band_top || [$box yMin] >= $north_band_bottom))} {
    continue
  }
  set taken_area [expr {$taken_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "strip: %.3f x %.3f um of rows, %.1f %% taken by cells and taps" \
        [microns [expr {$strip_right - $strip_left}]] [microns [expr {$strip_top - $strip_bottom}]] \
        [expr {100.0 * $taken_area / $strip_area}]]
