# FLOORPLAN
set core_margin 1.08          ;# die edge to the edge columns
set edge_buffer_cell BUFx2_ASAP7_75t_L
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

# SPARE CELLS
# Every cluster lands in the strip. The points on the partitions move there and
# join, and the edge columns are full with a tap and a port buffer in each row.
# Six clusters take 5.25 um2, under 1% of the top's 555 um2 at placement.
set spare_pitch 45
set spare_cells {
  inv  INVx2_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  aoi  AOI21x1_ASAP7_75t_L
  oai  OAI21x1_ASAP7_75t_L
  flop DFFHQNx1_ASAP7_75t_L
}

# CLOCK TREE
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_branch_cell BUFx12f_ASAP7_75t_L
set clock_turn_cell BUFx6f_ASAP7_75t_L     ;# one tap where a group branch drives two
set clock_leaf_cell BUFx12f_ASAP7_75t_L
set clock_pad_cell BUFx2_ASAP7_75t_L       ;# delay steps ahead of the top's leaf
set clock_pad_limit 12
set clock_pad_trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                     BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# How far the top's registers may lead the partitions' at FF, in ps. The ADC
# inputs keep only about 6 ps of hold inside the groups, while every ps that
# the top comes later costs hold buffers on the stations' slot inputs.
set clock_leaf_lead 3
set clock_trunk_layers {M6 M7}
set clock_wire_layer M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
# The top's registers are padded to the partitions' registers in clock.tcl.
# Root buffers at the clock pin would delay every branch alike, so the
# stage's own padding is left off.
set clock_insertion_target 0

# TIMING REPAIR
set setup_margin 0
set hold_margin 5
set route_hold_margin 5
# Hold is padded mostly at the stations' slot inputs, which lie at the far
# end of long wires from the group pins, and the repair puts its cell at the
# driver end. A delay cell there breaks the slew limit (HB2xp67 on 92 um read
# 346 ps against 320 ps). Delay cells therefore go only at the loads
# (hold.tcl), and hold repair keeps the kit's bar on them and pads the rest
# with buffers.
set hold_cells {}
set hold_pad_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_pad_setup_reserve 150   ;# setup slack at SS that a padded path must have, in ps
# The pads aim for 11 ps. At 15 ps they went on 640 more chain links and slot
# inputs that already had 11 ps, and took the top's hold cells to 8.5%.
set hold_pad_margin 11           ;# hold slack at FF that the pads aim for, in ps

# ROUTING
set route_adjustment 0.25

# THRESHOLD SWAP
# The reset and scan enable reach most registers, which are not port
# registers for that. The setup limit keeps the margin that flat timing
# across the partitions' edges has used. The top swaps after its ECO, on
# extracted routes. At the route stage its setup stands at -211 ps until the
# repairs run, so a swap there kept only 699 registers RVT and left the top's
# leakage 31% under release 2.0's, against 48% after the ECO.
set threshold_stage eco
set threshold_hold_limit 5
set threshold_ignored_ports {adc_rst_n reg_rst_n scan_en}
set threshold_kept_registers {*_sync.*}
set threshold_setup_limit 20
set threshold_steps {150 100 70 50 35 25}

# FINAL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_chains {adc_clk {20 21 22} reg_clk {23}}
