set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The partition runs the full width of the die's north side, so the width is
# fixed, and the height is held at the rows that the area allows.
set cells [expr {[std_cell_area] + [scan_swap_growth]}]
set margin_x [expr {round($core_margin / $kit_site_width) * $kit_site_width}]
set margin_y [expr {round($core_margin / $kit_row_height) * $kit_row_height}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $kit_site_width))}]
set core_width [expr {$sites * $kit_site_width}]
set core_height [expr {$core_rows * $kit_row_height}]
set fill [expr {($cells + [macro_area]) / ($core_width * $core_height)}]
if {$fill - $core_utilization > 0.01} {
  error [format "the outline of %d sites and %d rows is %.1f %% full, over %.1f %%" \
           $sites $core_rows [expr {100 * $fill}] [expr {100 * $core_utilization}]]
}
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_tracks_script
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), %.1f %% full" \
        $cells [macro_area] $core_width $core_height $core_rows [expr {100 * $fill}]]

set core_left $margin_x
set core_bottom $margin_y
set band_width [expr {$core_width / $band_count}]

# MACRO ROW
# Each band holds macro k of the four banks as two pairs, banks 0 and 1 in
# the west pair and banks 2 and 3 in the east one. The two macros of a pair
# face a channel that holds their bank registers and clock leaves. Both are
# flipped about the x axis, so that the read data pins lie at the north end,
# next to the read rotator, and the write pins below them face the write
# rotator along the south edge.
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set orientation(west) R180
set orientation(east) MX

# The row starts on a row boundary, and place_macro moves it onto the M4
# tracks by less than a pitch.
set row_y [expr {$core_bottom + round($macro_row_south / $kit_row_height) * $kit_row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {![regexp {u_band(\d+)\S*u_bank(\d+)} $name -> band bank]} {
    error "floorplan: no band or bank in the macro name $name"
  }
  set pair_middle [expr {$core_left + ($band + 0.25 + 0.5 * ($bank / 2)) * $band_width}]
  set side [expr {$bank % 2 ? "east" : "west"}]
  set x [expr {$side eq "west" ? $pair_middle - $pair_width / 2 : $pair_middle + $pair_width / 2 - $macro_width}]
  set x [expr {round($x / $kit_site_width) * $kit_site_width}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation($side)
  $inst setPlacementStatus FIRM
}
puts [format "macro row: %.3f to %.3f um, pairs %.3f um wide in bands of %.3f um" \
        $row_y [expr {$row_y + $macro_height}] $pair_width $band_width]

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID
# The M6 pairs are offset so that the macro row's south edge lies in the
# middle of a gap. The row is 28 um tall, 2.08 um more than a whole number of
# pitches, so its north edge then falls in a gap as well.
set strap [lsearch -inline -index 0 $power_straps M6]
lassign $strap layer width spacing pitch offset
set pair [expr {2 * $width + $spacing}]
set gap_middle [expr {$pair + ($pitch - $pair - 2.08) / 2.0}]
set offset [expr {fmod($row_y - $core_bottom - $gap_middle + 10 * $pitch, $pitch)}]
set offset [expr {round($offset / 0.012) * 0.012}]
set power_straps [lreplace $power_straps [lsearch -index 0 $power_straps M6] [lsearch -index 0 $power_straps M6] \
                    [list $layer $width $spacing $pitch $offset]]
puts "power: M6 pairs at offset $offset um"

proc level_power_grid {} {
  global macro_master power_straps
  define_pdn_grid -name macros -macro -cells $macro_master -halo 0
  lassign [lsearch -inline -index 0 $power_straps M5] layer width spacing pitch offset
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}
build_power_grid

# TIE CELLS
# Each tied macro pin gets a tie of its own beside it, so that no net runs
# between macros.
repair_tie_fanout -separation 0.5 [join $kit_tie_high /]
repair_tie_fanout -separation 0.5 [join $kit_tie_low /]

# PIN BANDS
# A data port belongs to the band of the first register behind it, found
# through any buffers. Outputs that no band drives go to the middle band.
proc register_behind {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "load" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$master isSequential] || [$master isBlock]} {
        return [$inst getName]
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL"
            && ($direction eq "load" ? [$other isOutputSignal] : [$other isInputSignal])} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc is_control {name} {
  global control_ports
  foreach pattern $control_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

for {set band 0} {$band < $band_count} {incr band} {
  set band_pins(south,$band) {}
  set band_pins(north,$band) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [is_control $name]} continue
  set side [expr {[$bterm getIoType] eq "INPUT" ? "south" : "north"}]
  set register [register_behind [$bterm getNet] [expr {$side eq "south" ? "load" : "driver"}]]
  if {[regexp {^u_band(\d+)\..*\[(\d+)\\?\]} $register -> band bit]} {
    lappend band_pins($side,$band) [list $name $bit]
  } elseif {$side eq "north"} {
    lappend band_pins(north,[expr {$band_count / 2}]) [list $name 0]
  } else {
    error "floorplan: input $name reaches no band"
  }
}

# PIN ORDER
# South: bit j of all four quarters side by side, so that each rotator bit
# finds its four inputs together. North: engines 0 to 3 from west to east,
# each with its data bits in order, then valid and first.
proc quarter_order {pins} {
  set width [expr {[llength $pins] / 4}]
  set keyed [lmap pin $pins {
    set bit [lindex $pin 1]
    list [lindex $pin 0] [expr {($bit % $width) * 4 + $bit / $width}]
  }]
  return [lmap pin [lsort -integer -index 1 $keyed] { lindex $pin 0 }]
}

proc engine_order {pins} {
  set keyed [lmap pin $pins {
    regexp {^mlse(\d)_(data|valid|first)(?:\[(\d+)\])?$} [lindex $pin 0] -> engine kind bit
    list [lindex $pin 0] [expr {$engine * 1000 + [dict get {data 0 valid 998 first 999} $kind] + ($bit eq "" ? 0 : $bit)}]
  }]
  return [lmap pin [lsort -integer -index 1 $keyed] { lindex $pin 0 }]
}

# PIN PLACEMENT
# Positions are shares of the die edge from its west end. Each band's pins
# keep clear of its ends, and the clock, reset, frame and scan pins sit at
# mid-width on the south edge, where the clock tap of the top is.
set die_width_um [expr {[[$block getDieArea] dx] / double($dbu)}]
proc edge_share {x} {
  global die_width_um
  return [expr {$x / $die_width_um}]
}

# place_pin reports every pin that it moves onto a track.
suppress_message PPL 70

set control_pins {}
foreach pattern $control_ports {
  lappend control_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set middle_x [expr {$core_left + $core_width / 2}]
set control_half [expr {[llength $control_pins] * $control_pin_pitch / 2}]
set window_west [expr {$middle_x - $control_half}]
set window_east [expr {$middle_x + $control_half}]
place_ports_along south $control_pins $pin_layer [edge_share $window_west] [edge_share $window_east]

# The engine pins take the whole north edge in engine order, so each engine's
# bits leave their bands and run east or west inside the partition (about 240
# bits across any vertical cut).
set engine_pins {}
for {set band 0} {$band < $band_count} {incr band} {
  lappend engine_pins {*}$band_pins(north,$band)
}
set north_west [expr {$core_left + $pin_edge_margin}]
set north_east [expr {$core_left + $core_width - $pin_edge_margin}]
place_ports_along north [engine_order $engine_pins] $pin_layer [edge_share $north_west] [edge_share $north_east]

for {set band 0} {$band < $band_count} {incr band} {
  set west [expr {$core_left + $band * $band_width + $pin_edge_margin}]
  set east [expr {$core_left + ($band + 1) * $band_width - $pin_edge_margin}]
  set pins [quarter_order $band_pins(south,$band)]
  if {$middle_x < $west || $middle_x > $east} {
    place_ports_along south $pins $pin_layer [edge_share $west] [edge_share $east]
    continue
  }
  set left_east [expr {$window_west - $pin_edge_margin}]
  set right_west [expr {$window_east + $pin_edge_margin}]
  set split [expr {int(round([llength $pins] * ($left_east - $west) / ($left_east - $west + $east - $right_west)))}]
  place_ports_along south [lrange $pins 0 [expr {$split - 1}]] $pin_layer [edge_share $west] [edge_share $left_east]
  place_ports_along south [lrange $pins $split end] $pin_layer [edge_share $right_west] [edge_share $east]
}
unsuppress_message PPL 70
