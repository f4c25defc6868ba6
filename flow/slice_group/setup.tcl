# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.64          ;# width over height, for a die about 1.6 times as tall as wide
# The outline of release 1.x, which the chip's floorplan holds. Synthesis at
# 888.8 ps maps a few reset paths anew, and the computed core would be one
# site narrower.
set core_size {1748 214}      ;# sites and rows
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
