# FLOORPLAN
set core_utilization 0.50
set core_sites 682             ;# width of release 2.0, which the chip's floorplan holds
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
set route_adjustment 0.25      ;# share of each layer that global routing keeps free

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains {adc_clk {0 1 2 3}}

# SPARE CELLS
# One column of clusters falls in the channel between the macro columns.
set spare_pitch 40             ;# um, so no point of the core is more than 28.3 um from a cluster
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
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_insertion_target 185   ;# register mean at SS, common to every partition
set macro_leaf_buffer BUFx12f_ASAP7_75t_L   ;# 50 fF of clock pins, where a BUFx4 gave 121 ps of slew
set macro_leaf_offset 1.0

# TIMING REPAIR
# Hold on global routes keeps 7 ps, because flat timing of the assembled top
# reads hold inside a partition up to 6 ps worse than the partition alone.
set setup_margin 0
set hold_margin 5
set route_hold_margin 7
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# THRESHOLD SWAP
# The reset and scan enable reach most registers, which are not port
# registers for that.
set threshold_stage route
set threshold_ignored_ports {rst_n scan_en}
set threshold_kept_registers {}
set threshold_setup_limit 10
set threshold_steps {150 100 70 50 35 25}

# FINAL
# Fill without decap cells, whose M1 shapes could break spacing to the routed
# wires. Each threshold's implant needs fill of its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
