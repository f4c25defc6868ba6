# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.64          ;# width over height, for a die about 1.6 times as tall as wide
set core_margin 1.0
set tap_distance 25

# POWER
set power_pin_layer M5
set power_straps {
  {M5 0.12 0.072 4.32 2.16}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains {adc_clk {0 1 2 3}}
