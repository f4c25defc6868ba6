source flow/lib/flow.tcl
source flow/stages/layout.tcl

# SCRATCH SESSION
# The router rips up neighbours and clock trunks in an incremental route, and
# fixed wires do not stop it. Here every net but the changed ones is made
# special, with its wires and vias as special wiring, so that the router sees
# them as obstacles it cannot move. Vias go in as the rectangles of their
# layers, as the router passed a via's enclosure as a special via. Only the changed nets' wiring is kept from
# this session.
read_kit
read_def $build_dir/5_eco_edit.def
read_settings
set block [ord::get_db_block]

set file [open $build_dir/eco_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

proc hold_as_special {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bounds [$via getBBox]
        set x [expr {[$shape xMin] - [$bounds xMin]}]
        set y [expr {[$shape yMin] - [$bounds yMin]}]
        foreach box [$via getBoxes] {
          odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  hold_as_special $net
  incr held
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: $name still has wiring"
  }
}
puts "eco route: $held nets held as special wiring, [llength $changed] to route"

# ROUTE
# M5 is the top layer, so M6 to M9 and the vias above M5 stay as released.
set_routing_layers -signal $min_routing_layer-M5
global_route -verbose {*}[tool_options global_route]
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer M5 {*}[tool_options detailed_route]

# A violation left by the router stops the ECO.
set file [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  error "eco route: $violations violations are left, see $report_dir/eco_route_drc.rpt"
}

write_def $build_dir/5_eco_scratch.def
