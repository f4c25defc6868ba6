# OUTLINE
make_outline
source $kit_tracks_script

# WEST EDGE
# ADC slices in port order, slice 0 bit 0 at the north end
place_ports_along west [bus_bits adc_data] M4

# EAST EDGE
# Slots in order from the north end, with the control ports between slots 12 and 13
set slots [bus_bits slot_data]
set upper [lrange $slots 0 90]
set lower [lrange $slots 91 end]
set control [concat [bus_bits cfg_addr] [bus_bits cfg_wdata] cfg_write [bus_bits cfg_rdata] map_swap rst_n \
               adc_clk scan_en [bus_bits scan_in] [bus_bits scan_out]]
place_ports_along east $upper M4 0.0 0.44
place_ports_along east $control M4 0.44 0.56
place_ports_along east $lower M4 0.56 1.0

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# POWER GRID
build_power_grid
