# FLOORPLAN
set core_utilization 0.50
# The corner turn spans the group column: four group outlines and three channels.
set group_channel 1.536
set die_height [expr {4 * [lindex [level_die_size slice_group] 1] + 3 * $group_channel}]
set core_margin 1.08
set band_count 3
set channel_share 0.40        ;# of the width beside the macro columns
set tap_distance 25

# MACROS
set macro_master fakeregfile_64x64
set macro_halo_x 1.08
set macro_halo_y 0.54

# PINS
set pin_layer M4
set pin_edge_margin 2.16
set west_control_ports {scan_in* scan_en frame_start adc_clk rst_n scan_out*}
set control_pin_pitch 0.576

# POWER
set power_pin_layer M6
# The M6 offset puts the strap pairs 2.16 um off the seams between stacked
# macros and wholly on or off each macro. A pair that crosses a macro edge
# loses its vias to the macro's M5 straps.
set power_straps {
  {M5 0.12 0.072 2.16 1.08}
  {M6 0.288 0.096 4.32 3.24}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains {adc_clk {0 1 2 3}}
