# HOLD PADDING AT THE LOADS
# Hold repair puts its cell at the driver end of a net. On the top's long nets
# a delay cell there would drive the whole wire and break the slew limit
# (HB2xp67 on 92 um read 346 ps against 320 ps), so the repair pads with
# buffers. A delay cell at the load pin drives only that pin and gives about
# twice the delay of a buffer of its area. Each hold miss with setup to spare
# is therefore padded at its load first, the cell is stepped up while the miss
# remains, and hold repair takes what is left.
proc pad_hold_at_loads {margin cells setup_reserve estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold_pad(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, [scan $number %d] + 1)}]
    }
  }

  set pads {}
  set misses 0
  set short 0
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max $margin -group_path_count 5000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set split [string last / $name]
    if {$split < 0} continue
    incr misses
    set setup [find_timing_paths -path_delay max -corner SS -to $pin]
    if {![llength $setup] || [get_property [lindex $setup 0] slack] < $setup_reserve} {
      incr short
      continue
    }

    set iterm [[$block findInst [string range $name 0 $split-1]] findITerm [string range $name $split+1 end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set pad [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name hold_pad$index \
               -net_name hold_pad$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    lappend pads [list [get_full_name $pad] $name 0]
    incr index
  }

  # STEP UP
  for {set round 1} {$round < [llength $cells]} {incr round} {
    {*}$estimate
    set stepped 0
    set next {}
    foreach pad $pads {
      lassign $pad inst_name pin_name level
      set slack [get_property [lindex [find_timing_paths -path_delay min -corner FF -to [get_pins $pin_name]] 0] slack]
      if {$slack < $margin && $level + 1 < [llength $cells]} {
        incr level
        replace_cell [get_cells $inst_name] [lindex $cells $level]
        incr stepped
      }
      lappend next [list $inst_name $pin_name $level]
    }
    set pads $next
    if {!$stepped} break
  }
  {*}$estimate

  set sizes [lrepeat [llength $cells] 0]
  foreach pad $pads {
    lset sizes [lindex $pad 2] [expr {[lindex $sizes [lindex $pad 2]] + 1}]
  }
  puts "hold misses at pins: $misses, $short without $setup_reserve ps of setup slack"
  puts "hold pads at loads: [llength $pads] ([join [lmap cell $cells count $sizes {string cat $count " " $cell}] {, }])"
}
