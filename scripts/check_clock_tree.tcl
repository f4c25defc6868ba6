source scripts/targets.tcl

set build $::env(BUILD)
set stage $::env(CLOCK_STAGE)
set work_dir $::env(WORK_DIR)
set levels $::env(LEVELS)
set top [lindex $levels end]
# A variant's levels lie in build folders with its suffix.
set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]

set passed 0
set failed 0

proc report {ok name text} {
  global passed failed
  if {$ok} {
    puts "pass $name: $text"
    incr passed
  } else {
    puts "FAIL $name: $text"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc meets {name figure} {
  global targets
  lassign [dict get $targets $name] kind value
  return [list [expr {$figure <= $value}] "at most $value ps"]
}

# A tree is there when every level has the stage's database.
set missing {}
foreach level $levels {
  if {![file exists $build/$level$suffix/$stage.odb]} {
    lappend missing $build/$level$suffix/$stage.odb
  }
}
if {[llength $missing]} {
  report 0 "clock tree" "no clock tree yet ([join $missing {, }] missing)"
  finish
}

# PARASITICS
# The extracted parasitics of the stage at SS, or else estimates from the
# placement, written in a session of its own because one session holds one
# database.
if {$::env(CLOCK_STEP) eq "parasitics"} {
  set level $::env(LEVEL)
  file mkdir $work_dir
  file delete {*}[glob -nocomplain $work_dir/$level.spef $work_dir/${level}_*.spef]
  foreach extracted [list $build/$level/${stage}_SS.spef $build/$level/$stage.spef] {
    if {[file exists $extracted]} {
      file copy $extracted $work_dir/$level.spef
      exit 0
    }
  }
  source flow/lib/flow.tcl
  open_stage $stage
  estimate_parasitics -placement -spef_file $work_dir/$level.spef

  # With several corners loaded, one file is written for each, and the
  # targets are judged at SS.
  if {![file exists $work_dir/$level.spef]} {
    file rename $work_dir/${level}_SS.spef $work_dir/$level.spef
    file delete {*}[glob -nocomplain $work_dir/${level}_*.spef]
  }
  exit 0
}

# FLAT DESIGN
source flow/lib/kit.tcl
source flow/lib/spares.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $::env(MACROS) {
  read_lef [kit_macro_lef $macro]
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty [kit_macro_lib $macro]
}
foreach level $levels {
  read_verilog $build/$level$suffix/$stage.v
}
link_design -hier $top
read_sdc constraints/${top}_func.sdc
set_propagated_clock [all_clocks]

# The link makes a module of its own for every copy of a partition, so the
# copies are found by the top's netlist.
set channel [open $build/$top$suffix/$stage.v]
set text [read $channel]
close $channel
set taps {}
if {[llength $levels] > 1} {
  foreach {match module instance} [regexp -all -inline -line "^\\s*([join [lrange $levels 0 end-1] |])\\s+(\\S+)\\s*\\(" $text] {
    read_spef -path $instance $work_dir/$module$suffix.spef
    lappend taps $instance
  }
  if {[llength $taps] == 0} {
    report 0 "tap arrivals" "no partition instances in $top"
    finish
  }
}
read_spef $work_dir/$top$suffix.spef

# TAP ARRIVALS
# A tap is a partition's adc_clk pin. Its arrival is taken at the first cells
# inside, which are the partition tree's root. A single level has no taps.
set arrivals {}
foreach tap $taps {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $tap/adc_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $loads] == 0} {
    report 0 "tap arrivals" "no cell reads $tap/adc_clk"
    finish
  }
  lappend arrivals $tap [tcl::mathfunc::max {*}$loads]
}
if {[llength $taps]} {
  set values [dict values $arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  lassign [meets tap_arrival_spread $spread] ok bound
  set listing [join [lmap {tap arrival} $arrivals { format "%s %.0f" $tap $arrival }] ", "]
  report $ok "tap arrivals" [format "spread %.0f ps, %s (%s ps)" $spread $bound $listing]
}

# REGISTER ARRIVALS
# Every register clock pin of the block, flat across the partitions, on the
# late edge at SS. The spare flip-flops have their clock tied low.
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[is_spare [get_full_name [get_cells -of_objects $pin]]]} continue
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
if {$unclocked} {
  report 0 "register clocks" "$unclocked register clock pins have no clock arrival"
}

foreach clock [all_clocks] {
  if {![dict exists $sinks [get_name $clock]]} {
    report 0 "insertion [get_name $clock]" "no register clock pin sees [get_name $clock]"
  }
}

dict for {clock entries} $sinks {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  lassign [meets insertion_delay $latest] ok bound
  report $ok "insertion $clock" [format "%.0f ps at %s, %s" $latest $latest_pin $bound]
  lassign [meets clock_skew [expr {$latest - $earliest}]] ok bound
  report $ok "skew $clock" [format "%.0f ps over %d sinks, from %s (%.0f) to %s (%.0f), %s" \
    [expr {$latest - $earliest}] [llength $entries] $earliest_pin $earliest $latest_pin $latest $bound]
}
finish
