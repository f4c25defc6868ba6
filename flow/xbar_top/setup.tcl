# FLOORPLAN
set core_margin 1.08
set strip_width 10.0          ;# between the group column and the corner turn, at most 12
set group_channel 1.536
set strip_halo 0.216          ;# rows kept off the partitions' edges
set tap_distance 25
set group_instances {u_group0 u_group1 u_group2 u_group3}
set turn_instance u_turn

# PINS
set edge_pin_layer M4         ;# the partitions' own pin layer, so that edge pins line up
set north_pin_layer M7
set north_pin_pitch 0.128

# STRIP PLACEMENT
set station_pattern {u_station*}
set reset_pattern {u_reset.*}
set edge_gap 0.54             ;# room for an inverter and the end cap beside a pinned flop
set register_modules {u_registers u_port u_reset.u_port_sync}
set middle_modules {u_timer u_reset}
set region_fill 0.25          ;# flip-flops' share of a region's rows

# POWER
set power_pin_layer M9
set strip_straps {M5 0.12 0.072 4.32 2.16}
set top_straps {
  {M8 1.6 3.8 10.8 2.7}
  {M9 1.6 3.8 10.8 2.7}
}
set turn_straps {M7 0.544 2.156 5.4 1.35}
set stack_rows 4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_branch_cell BUFx12f_ASAP7_75t_L
set clock_turn_cell BUFx6f_ASAP7_75t_L     ;# one tap where a group branch drives two
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SCAN
set scan_chains {adc_clk {20 21 22} reg_clk {23}}
