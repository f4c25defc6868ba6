# Standard-cell grid of a level: rails on the kit's rail layers, then the straps
# of power_straps (layer, width, spacing, pitch, offset), each joined to the layer
# below, with the block's supply pins on power_pin_layer. A level adds macro grids
# by defining level_power_grid.
proc build_power_grid {} {
  global kit_rail_layers kit_rail_width kit_rail_pitch power_straps power_pin_layer

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
  set lower ""
  foreach layer $kit_rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $kit_rail_width -pitch $kit_rail_pitch -offset 0 -followpins
    if {$lower ne ""} {
      add_pdn_connect -grid core -layers [list $lower $layer]
    }
    set lower $layer
  }
  foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers [list $lower $layer]
    set lower $layer
  }

  if {[info procs level_power_grid] ne ""} {
    level_power_grid
  }
  pdngen
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
}
