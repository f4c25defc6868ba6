source flow/lib/kit.tcl
source scripts/targets.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
# A variant's levels lie in build folders with its suffix.
set suffix [expr {[info exists ::env(SUFFIX)] ? $::env(SUFFIX) : ""}]
set stage $::env(STAGE)

proc fail {text} {
  global level
  puts "FAIL leakage $level: $text"
  puts "0 passed, 1 failed"
  exit 1
}

set netlist $build/$level$suffix/$stage.v
if {![file exists $netlist]} {
  fail "cannot run, $netlist is missing"
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $::env(MACROS) {
  read_lef [kit_macro_lef $macro]
}
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
foreach box $blackboxes {
  set lef $build/$box$suffix/abstract/$box$suffix.lef
  if {![file exists $lef]} {
    fail "cannot run, the abstract $lef is missing"
  }
  read_lef $lef
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# LEAKAGE
# The timer gives each cell's leakage at SS from its Liberty view, its states
# weighted by the default probabilities since no activity is set. Macros and
# partitions are left out.
set vt_of {L LVT R RVT SL SLVT}
set leakage 0.0
set counts [dict create]
set sums [dict create]
set cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {$master in $blackboxes || [string match fakeregfile* $master] || [string match fakeram* $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    fail "cannot judge the cell $master of [get_full_name $inst]"
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    fail "no SS Liberty view for $master"
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set cell_leakage [lindex $power 2]
  set kind [expr {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] ? "flip-flops" : "logic"}]
  set key "$kind [dict get $vt_of $tag]"
  dict incr counts $key
  dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $cell_leakage : $cell_leakage}]
  set leakage [expr {$leakage + $cell_leakage}]
  incr cells
}
if {$cells == 0} {
  fail "$netlist holds no standard cells"
}

set parts {}
foreach kind {flip-flops logic} {
  set items {}
  foreach vt {LVT RVT SLVT} {
    set key "$kind $vt"
    if {[dict exists $counts $key]} {
      lappend items [format "%s %d (%.2f uW)" $vt [dict get $counts $key] [expr {1e6 * [dict get $sums $key]}]]
    }
  }
  lappend parts "$kind [join $items {, }]"
}
set figure [expr {1e6 * $leakage}]
set detail [format "%.2f uW at SS over %d cells; %s (%s)" $figure $cells [join $parts {; }] [file tail $netlist]]

# Release 2.0's own netlists are measured without a bound.
if {[info exists ::env(BASELINE_ONLY)]} {
  puts "leakage $level: $detail"
  exit 0
}

lassign [dict get $targets leakage_reduction] kind share
set baseline [dict get $leakage_baseline_uw $level]
set bound [expr {$baseline * (1.0 - $share / 100.0)}]
set reduction [expr {100.0 * (1.0 - $figure / $baseline)}]
set ok [expr {$figure <= $bound}]
puts [format "%s leakage %s: %s, %.1f%% below release 2.0's %.2f uW, at least %s%% (at most %.2f uW)" \
        [expr {$ok ? "pass" : "FAIL"}] $level $detail $reduction $baseline $share $bound]
puts [format "%d passed, %d failed" $ok [expr {!$ok}]]
exit [expr {!$ok}]
