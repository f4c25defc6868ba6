source flow/lib/flow.tcl
source flow/stages/layout.tcl

set ::clock_tree_built 1
open_stage 4_cts
limit_repairs
set layers $min_routing_layer-$max_routing_layer
set_routing_layers -signal $layers -clock $layers

# GLOBAL ROUTE
# The route stops on overflow, so that detailed routing starts only on a
# clean global route. The congestion report then shows where.
set_global_routing_layer_adjustment $layers $route_adjustment
global_route -congestion_report_file $report_dir/5_route_congestion.rpt {*}[tool_options global_route]

# REPAIR ON GLOBAL ROUTES
# Hold is repaired to a wider margin than at the tree. Estimates on global
# routes read a weak hold cell that drives a wire up to 7 ps slower than the
# extracted route does, which left a scan input at -0.7 ps.
read_tree_constraints
use_extraction_rules
estimate_parasitics -global_routing
global_route -start_incremental

# THRESHOLD SWAP
# Ahead of the repairs, which then see the new delays and pad hold where the
# slower cells leave too little.
if {$threshold_stage eq "route"} {
  source flow/lib/threshold.tcl
  set swapped [raise_thresholds $threshold_ignored_ports $threshold_kept_registers $threshold_setup_limit "" $threshold_steps]
  write_threshold_list $swapped $report_dir/5_route_thresholds.txt
}

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
if {[level_script hold.tcl] ne ""} {
  source [level_script hold.tcl]
  unset_dont_use $hold_pad_cells
  pad_hold_at_loads $hold_pad_margin $hold_pad_cells $hold_pad_setup_reserve {estimate_parasitics -global_routing}
  set_dont_use $hold_pad_cells
}
repair_timing -hold -hold_margin $route_hold_margin

# A hold cell at the driver end of a long net can break the slew limit (a
# macro read address 84 um from its decode read 585 ps). repair_design
# buffers such nets, and a second hold pass covers what that gives back.
repair_design
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental {*}[tool_options global_route]
estimate_parasitics -global_routing
report_stage 5_groute
append_summary 5_groute

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer {*}[tool_options detailed_route]
check_antennas -report_file $report_dir/5_route_antenna.rpt

check_constraints
estimate_parasitics -global_routing
report_stage 5_route
append_summary 5_route
check_spares
save_stage 5_route
