set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The partition runs the full height of the die's east edge, so the height is
# fixed and the width follows from the area at the level's utilization.
set cells [expr {[std_cell_area] + [scan_swap_growth]}]
set needed [expr {($cells + [macro_area]) / $core_utilization}]
set margin_x [expr {round($core_margin / $kit_site_width) * $kit_site_width}]
set margin_y [expr {round($core_margin / $kit_row_height) * $kit_row_height}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $kit_row_height))}]
set core_height [expr {$rows * $kit_row_height}]
set sites [expr {int(ceil($needed / $core_height / $kit_site_width))}]

# A held width stays as long as the cells fill it to no more than one point
# over the utilization.
if {[info exists core_sites]} {
  set held [expr {($cells + [macro_area]) / ($core_sites * $kit_site_width * $core_height)}]
  if {$held - $core_utilization > 0.01} {
    error [format "the held width of %d sites is %.1f %% full, over %.1f %%" \
             $core_sites [expr {100 * $held}] [expr {100 * $core_utilization}]]
  }
  puts [format "outline: held, %.1f %% full at floorplan" [expr {100 * $held}]]
  set sites $core_sites
}
set core_width [expr {$sites * $kit_site_width}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_tracks_script
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows)" \
        $cells [macro_area] $core_width $core_height $rows]

set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set band_height [expr {$core_height / $band_count}]

# MACRO COLUMNS
# West column, channel, east column. The channel holds the bank write and read
# data registers, and the rotators share what is left on either side.
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set side_width [expr {$core_width - 2 * $macro_width}]
set channel_width [expr {$channel_share * $side_width}]
set rotator_width [expr {($side_width - $channel_width) / 2}]
set column_x(west) [expr {$core_left + round($rotator_width / $kit_site_width) * $kit_site_width}]
set column_x(east) [expr {$column_x(west) + $macro_width \
                            + round($channel_width / $kit_site_width) * $kit_site_width}]

# MACRO PLACEMENT
# Banks 0 and 1 of a band go in the west column, banks 2 and 3 in the east, the
# even bank on top. Pins face the channel. The upper macro of each column is
# flipped north to south, so that the clock and enable pins of all four meet
# at the middle of the band, where the bank control registers go.
set orientation(west,upper) R180
set orientation(west,lower) MY
set orientation(east,upper) MX
set orientation(east,lower) R0

# Band middles lie on a 2.16 um grid, a multiple of both the row height and the
# M4 pitch. place_macro moves a macro onto the M4 tracks by less than a pitch.
# The lower macro is set two pitches further down, which leaves 0.088 um
# between the two macros' M4 obstructions. M4 beside wide shapes needs 0.072,
# and one pitch left 0.040, which the router flags.
set macro_grid 2.16
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {![regexp {u_band(\d+)\S*u_bank(\d+)} $name -> band bank]} {
    error "floorplan: no band or bank in the macro name $name"
  }
  set middle [expr {round(($core_top - ($band + 0.5) * $band_height) / $macro_grid) * $macro_grid}]
  set column [expr {$bank < 2 ? "west" : "east"}]
  set level [expr {$bank % 2 ? "lower" : "upper"}]
  set y [expr {$level eq "upper" ? $middle : $middle - $macro_height - 2 * $m4_pitch}]
  place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation($column,$level)
  $inst setPlacementStatus FIRM
}

# TAPS
# The kit's tap cell is also the end cap, so each short row beside a macro has
# a tap at both ends.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID
# Over each macro, M5 straps of its own pick up the M4 supply pins and hand
# them to the core's M6 straps, which cross the macro. The macro grid has no
# halo, so the core straps reach the macro edge and the rails beside it keep
# their vias.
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
# Synthesis ties every write mask bit, and the unused write data bits of band
# 2, to a single cell. Each pin gets a tie of its own beside it, so that no
# net runs between macros. This comes after the grid check because the new
# ties stand off the rows until placement.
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
  global west_control_ports
  foreach pattern $west_control_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

for {set band 0} {$band < $band_count} {incr band} {
  set band_pins(west,$band) {}
  set band_pins(east,$band) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [is_control $name]} continue
  set side [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
  set register [register_behind [$bterm getNet] [expr {$side eq "west" ? "load" : "driver"}]]
  if {[regexp {^u_band(\d+)\..*\[(\d+)\\?\]} $register -> band bit]} {
    lappend band_pins($side,$band) [list $name $bit]
  } elseif {$side eq "east"} {
    lappend band_pins(east,[expr {$band_count / 2}]) [list $name 0]
  } else {
    error "floorplan: input $name reaches no band"
  }
}

# PIN ORDER
# West: bit j of all four quarters side by side, so that each rotator bit finds
# its four inputs together. East: engines 0 to 3 from north to south, each with
# its data bits in order, then valid and first.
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
# Positions are shares of the die edge from its north end. Each band's pins
# keep clear of its ends, and the clock, reset, frame and scan pins sit at
# mid-height on the west edge, where the clock tap of the top is.
set die_height_um [expr {[[$block getDieArea] dy] / double($dbu)}]
proc edge_share {y} {
  global die_height_um
  return [expr {1.0 - $y / $die_height_um}]
}

# place_pin reports every pin that it moves onto a track.
suppress_message PPL 70

set control_pins {}
foreach pattern $west_control_ports {
  lappend control_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set middle_y [expr {$margin_y + $core_height / 2}]
set control_half [expr {[llength $control_pins] * $control_pin_pitch / 2}]
set window_top [expr {$middle_y + $control_half}]
set window_bottom [expr {$middle_y - $control_half}]
place_ports_along west $control_pins $pin_layer [edge_share $window_top] [edge_share $window_bottom]

# The engine pins take the whole east edge in engine order, so each engine's
# bits leave their bands and run north or south inside the partition (about
# 240 bits across any horizontal cut).
set engine_pins {}
for {set band 0} {$band < $band_count} {incr band} {
  lappend engine_pins {*}$band_pins(east,$band)
}
set east_top [expr {$core_top - $pin_edge_margin}]
set east_bottom [expr {$core_top - $band_count * $band_height + $pin_edge_margin}]
place_ports_along east [engine_order $engine_pins] $pin_layer [edge_share $east_top] [edge_share $east_bottom]

for {set band 0} {$band < $band_count} {incr band} {
  set top [expr {$core_top - $band * $band_height - $pin_edge_margin}]
  set bottom [expr {$core_top - ($band + 1) * $band_height + $pin_edge_margin}]
  set west [quarter_order $band_pins(west,$band)]
  if {$middle_y < $bottom || $middle_y > $top} {
    place_ports_along west $west $pin_layer [edge_share $top] [edge_share $bottom]
    continue
  }
  set upper_top $top
  set upper_bottom [expr {$window_top + $pin_edge_margin}]
  set lower_top [expr {$window_bottom - $pin_edge_margin}]
  set lower_bottom $bottom
  set split [expr {int(round([llength $west] * ($upper_top - $upper_bottom)
                               / ($upper_top - $upper_bottom + $lower_top - $lower_bottom)))}]
  place_ports_along west [lrange $west 0 [expr {$split - 1}]] $pin_layer \
    [edge_share $upper_top] [edge_share $upper_bottom]
  place_ports_along west [lrange $west $split end] $pin_layer \
    [edge_share $lower_top] [edge_share $lower_bottom]
}
unsuppress_message PPL 70
