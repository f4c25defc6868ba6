source flow/lib/flow.tcl

# FAILURE
# Every fault of the run, an error in a step included, ends it as a FAIL.
proc reserve_fail {reason} {
  puts "route reserve: FAIL, $reason"
  exit 1
}

# Rows of a table of the router's report, after its message number
proc report_rows {text message} {
  set start [string first $message $text]
  if {$start < 0} {
    reserve_fail "the router printed no $message table"
  }
  set rows [dict create]
  foreach line [lrange [split [string range $text $start end] \n] 1 end] {
    if {[string match {Total*} $line] || [string match {\[*} $line]} break
    if {[regexp {^(M\d+)\s+(.*)$} $line -> layer fields]} {
      dict set rows $layer $fields
    }
  }
  return $rows
}

proc check_reserve {} {
  global build_dir report_dir level min_routing_layer max_routing_layer route_adjustment

  # DATABASE
  # The route stage's own input by default. ROUTE_STAGE and ROUTE_RESERVE
  # give another database or reserve, as the self-test does.
  set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "4_cts"}]
  if {![file exists $build_dir/$stage.odb]} {
    reserve_fail "$build_dir/$stage.odb is missing"
  }

  # After the tree the port delays count from its mean arrival, as in the
  # route stage, and the timing-driven route differs with them.
  if {$stage ne "3_place"} {
    set ::clock_tree_built 1
  }
  open_stage $stage
  set reserve [expr {[info exists ::env(ROUTE_RESERVE)] ? $::env(ROUTE_RESERVE) : $route_adjustment}]

  # GLOBAL ROUTE
  set layers $min_routing_layer-$max_routing_layer
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $layers $reserve
  set congestion_file $report_dir/route_reserve_congestion.rpt
  tee -variable text [list global_route -verbose -congestion_report_file $congestion_file]

  # RESOURCES AND DEMAND
  # GRT-0053 gives the tracks of each layer before and after the reserve and
  # the blockages, GRT-0096 the demand and the overflow after the last round.
  set resources [report_rows $text GRT-0053]
  set congestion [report_rows $text GRT-0096]

  # EDGES OVER THE ADJUSTED CAPACITY
  # The gcell grid holds each edge's tracks and its use, in which the reserve
  # and the blockages count as used, so an edge whose use exceeds its tracks
  # has eaten into the reserve.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    reserve_fail "the database holds no gcell grid after global routing"
  }

  # Grid lines, closed by the die's far edges to give each gcell's middle
  set die [$block getDieArea]
  set grid_x [concat [$grid getGridX] [$die xMax]]
  set grid_y [concat [$grid getGridY] [$die yMax]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # LAYERS
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $min_routing_layer] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
      lappend routing_layers $layer
    }
  }

  # PER LAYER
  puts [format "route reserve: %s %s, layers %s, reserve %.0f %%" $level $stage $layers [expr {100 * $reserve}]]
  puts [format "%-6s %-11s %9s %9s %9s %7s %9s %10s %12s" layer direction tracks adjusted demand usage \
          overflow "edges over" "over macros"]
  set total_overflow 0
  set total_edges 0
  set worst {}
  set edge_file $report_dir/route_reserve_edges.txt
  set edge_list [open $edge_file w]
  foreach layer $routing_layers {
    set name [$layer getName]
    if {![dict exists $resources $name] || ![dict exists $congestion $name]} {
      reserve_fail "no row for $name in the router's report"
    }
    if {![regexp {^(\w+)\s+(\d+)\s+(\d+)} [dict get $resources $name] -> direction tracks adjusted]} {
      reserve_fail "unread GRT-0053 row of $name: [dict get $resources $name]"
    }
    if {![regexp {^(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} [dict get $congestion $name] \
            -> resource demand usage max_h max_v overflow]} {
      reserve_fail "unread GRT-0096 row of $name: [dict get $congestion $name]"
    }

    # Each edge over its tracks, listed with its gcell
    set edges 0
    set over_macros 0
    set grid_overflow 0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$excess <= 0} continue
        incr edges
        set grid_overflow [expr {$grid_overflow + $excess}]
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        foreach box $macros {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            incr over_macros
            break
          }
        }
        lappend worst [list $name $excess [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts $edge_list [format "%s %.3f %.3f %.3f %.3f %.0f" $name \
                           [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_y $j] / double($dbu)}] \
                           [expr {[lindex $grid_x $i+1] / double($dbu)}] [expr {[lindex $grid_y $j+1] / double($dbu)}] $excess]
      }
    }
    if {round($grid_overflow) != $overflow} {
      reserve_fail [format "the gcell grid gives %s %.0f tracks of overflow and the router's report %d" \
                      $name $grid_overflow $overflow]
    }
    puts [format "%-6s %-11s %9d %9d %9d %6.1f%% %9d %10d %12d" $name [string tolower $direction] $tracks \
            $adjusted $demand $usage $overflow $edges $over_macros]
    incr total_overflow $overflow
    incr total_edges $edges
  }

  close $edge_list

  # WORST EDGES
  foreach edge [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
    lassign $edge name excess x y
    puts [format "  %s gcell at (%.2f, %.2f) um, %.0f tracks over" $name $x $y $excess]
  }
  puts "congestion report: $congestion_file, edges over the adjusted capacity: $edge_file"

  # VERDICT
  # An edge over the adjusted capacity fails the check even where real
  # tracks are still free, because the route has to leave the whole reserve.
  if {$total_overflow > 0 || $total_edges > 0} {
    reserve_fail "$total_overflow tracks of overflow on $total_edges gcell edges over the adjusted capacity"
  }
  puts "route reserve: pass, no overflow and no gcell edge over the adjusted capacity"
}

if {[catch check_reserve message]} {
  reserve_fail $message
}
