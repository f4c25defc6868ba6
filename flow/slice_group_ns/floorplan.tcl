# OUTLINE
make_outline
source $kit_tracks_script

# SOUTH EDGE
# ADC slices in port order, slice 0 bit 0 at the west end
place_ports_along south [bus_bits adc_data] $pin_layer

# NORTH EDGE
# Slots in order from the west end, with the control ports between slots 12
# and 13, which puts the clock near mid-width
set slots [bus_bits slot_data]
set west [lrange $slots 0 90]
set east [lrange $slots 91 end]
set control [concat [bus_bits cfg_addr] [bus_bits cfg_wdata] cfg_write [bus_bits cfg_rdata] map_swap rst_n \
               adc_clk scan_en [bus_bits scan_in] [bus_bits scan_out]]
place_ports_along north $west $pin_layer 0.0 0.44
place_ports_along north $control $pin_layer 0.44 0.56
place_ports_along north $east $pin_layer 0.56 1.0

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# POWER GRID
build_power_grid
