source flow/lib/flow.tcl

open_stage 2_floorplan
set layers $min_routing_layer-$max_routing_layer
set_routing_layers -signal $layers -clock $layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
scan_stitch

# SPARE CELLS
insert_spares

# PORT BUFFERS
# scan_en is held by case analysis in the functional constraints, so the port
# buffers leave it out. It gets a buffer of its own, and its tree comes from
# repair_design -case_ports.
buffer_ports -buffer_cell $kit_port_buffer
set enable_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $kit_enable_buffer -net scan_en -buffer_name scan_en_buffer -net_name scan_en_tree \
  -location [list [expr {[$enable_pin xMin] / 1000.0}] [expr {[$enable_pin yMin] / 1000.0}]]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# The grid check of the floorplan sees only shapes, so a cell added since then
# with a supply pin off the nets would pass it.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has its supply pin [[$iterm getMTerm] getName] on no net"
    }
  }
}

check_constraints
estimate_parasitics -placement
report_stage 3_place
record_spares 3_place
check_spares
save_stage 3_place
