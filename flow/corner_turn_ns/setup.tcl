# FLOORPLAN
# The partition spans the group row along the north side: four group outlines
# and three channels wide. 164 rows make a die of 46.44 um, the tallest
# within the specification's 9,527 um2 at that width.
set core_utilization 0.50
set core_rows 171
set group_channel 1.536
set die_width [expr {4 * [lindex [level_die_size slice_group_ns] 0] + 3 * $group_channel}]
set core_margin 1.08
set band_count 3
set pair_channel 7.56          ;# between the two macros of a pair, for their bank registers and clock leaves
# The read side's crossing wires run north of the macro row and over it,
# while the write side's stay in their bands, so the row sits low. The south
# strip keeps 20 rows for the write rotator and the north strip has 10.88 um.
set macro_row_south 5.40       ;# core's south edge to the macro row, in um
set tap_distance 25

# MACROS
set macro_master fakeregfile_64x64
set macro_halo_x 1.08
set macro_halo_y 0.54

# PINS
set pin_layer M5
set pin_edge_margin 2.16
set control_ports {scan_in* scan_en frame_start adc_clk rst_n scan_out*}
set control_pin_pitch 0.576

# POWER
set power_pin_layer M6
# The floorplan sets the M6 offset so that no strap pair crosses the macro
# row's north or south edge, where it would lose its vias to the macros' M5
# straps. The pairs are the partition's supply pins, and the top feeds the
# macros' current through them, so they keep the east-west pitch: at twice
# that pitch the top's drop at the corner turn was 7.5%.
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
