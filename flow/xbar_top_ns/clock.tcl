set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {inst} {
  return [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet]
}

# Estimates follow the extraction rules from here on. The kit's wire values
# read the trunk about 30 ps slower than extraction does.
use_extraction_rules

# TAPS
# A tap is a partition's clock pin. The groups' pins lie near the middle of
# their north edges and the corner turn's at the middle of its south edge, so
# all five face the strip.
set group_taps [lmap name $group_instances { [$block findInst $name] findITerm adc_clk }]
set turn_tap [[$block findInst $turn_instance] findITerm adc_clk]
set tap_xs [lmap iterm $group_taps { lindex [pin_centre $iterm] 0 }]
set tap_pins [concat [lmap name $group_instances { get_pins $name/adc_clk }] [get_pins $turn_instance/adc_clk]]

# SPINE
# The spine runs along the middle of the strip on M6. The root sits at the
# mean x of the group taps, and each half of the spine ends at a branch point
# halfway between the two taps that it serves, one group pitch from the root.
# The corner turn's buffer sits one branch length from its pin, so that its
# branch is as long as each group branch. The edge bands' rows are left out.
set group_edge [[[$block findInst [lindex $group_instances 0]] getBBox] yMax]
set turn_edge [[[$block findInst $turn_instance] getBBox] yMin]
set row_bottom {}
set row_top {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $group_edge || [$box yMax] > $turn_edge} continue
  lappend row_bottom [$box yMin]
  lappend row_top [$box yMax]
}
set spine_y [expr {([tcl::mathfunc::min {*}$row_bottom] + [tcl::mathfunc::max {*}$row_top]) / 2.0 / $dbu}]
set root_x [mean $tap_xs]
set west_x [mean [lrange $tap_xs 0 1]]
set east_x [mean [lrange $tap_xs 2 3]]
set branch_length [expr {$west_x - [lindex $tap_xs 0]}]
set turn_x [expr {[lindex [pin_centre $turn_tap] 0] + $branch_length}]

# ROOT AND BRANCHES
# The trunk from the south pin crosses the groups in the middle channel with
# no room for a cell, so the root is the first cell on the clock.
set root [insert_buffer -buffer_cell $clock_trunk_cell -net adc_clk -buffer_name clock_root \
            -net_name clock_spine -location [list $root_x $spine_y]]
set west [insert_buffer -buffer_cell $clock_branch_cell -load_pins [lrange $tap_pins 0 1] \
            -buffer_name clock_west -net_name clock_west -location [list $west_x $spine_y]]
set east [insert_buffer -buffer_cell $clock_branch_cell -load_pins [lrange $tap_pins 2 3] \
            -buffer_name clock_east -net_name clock_east -location [list $east_x $spine_y]]
set north [insert_buffer -buffer_cell $clock_turn_cell -load_pins [lindex $tap_pins 4] \
             -buffer_name clock_north -net_name clock_north -location [list $turn_x $spine_y]]

# TOP LEAF
# Everything else on the spine is the top's own: registers and clock gates.
set spine_net [output_net $root]
set branch_names [lmap buffer [list $west $east $north] { get_full_name $buffer }]
set leaf_loads {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branch_names} {
    lappend leaf_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set leaf [insert_buffer -buffer_cell $clock_leaf_cell -load_pins $leaf_loads -buffer_name clock_leaf \
            -net_name clock_leaf -location [list [expr {$root_x - 1.0}] $spine_y]]

set htree [list $root $west $east $north $leaf]
detailed_placement
foreach buffer $htree {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}

# TRUNK RULE
# Trunk, spine and branches get twice the spacing on M6 and M7. The kit's
# width table on those layers jumps from 0.032 to 0.16 um, and the router
# writes a wider rule back at the least width.
set trunk_nets [list [[$block findBTerm adc_clk] getNet] $spine_net]
foreach buffer [list $west $east $north] {
  lappend trunk_nets [output_net $buffer]
}
# New nets are signal nets to the estimates, which then price a clock on
# them some 30 ps slower than extraction does.
foreach net [concat $trunk_nets [output_net $leaf]] {
  $net setSigType CLOCK
}
set trunk_names [lmap net $trunk_nets { $net getName }]
set trunk_layers [join $clock_trunk_layers :]
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}

# LEAF TREES
# The tree builder builds only below the nets that it is given: the top's
# leaf and the register port's clock. It takes the registers behind the
# top's clock gates into those trees and balances them with the rest.
set leaf_nets [list [[output_net $leaf] getName] [[[$block findBTerm reg_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]

# LEAF BALANCE
# A partition's registers see the clock its own tree's insertion after the
# tap. The view gives that insertion as the clock tree path of adc_clk, a
# table over the slew at the pin. The top's registers trade data with the
# partitions' port registers, so the leaf is padded until its registers come
# no more than clock_leaf_lead before the partitions' registers at FF. The
# top's registers also set the mean arrival that the port delays count from,
# and an early top fails hold at the ADC inputs, whose nets take no repair. A
# late top costs hold buffers on the stations' slot inputs.
estimate_parasitics -placement

proc clock_tree_path {partition corner slew} {
  global tree_tables
  if {![info exists tree_tables($partition,$corner)]} {
    set file [open [partition_view $partition $corner]]
    set text [read $file]
    close $file
    set pin [string first {pin("adc_clk")} $text]
    set arc [string first max_clock_tree_path $text $pin]
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    regexp $pattern $text -> slews
    set tree_tables($partition,$corner) [list [split $slews ,] [split $values ,]]
  }
  lassign $tree_tables($partition,$corner) slews values
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / double($high - $low)}]
  set before [lindex $values [expr {$index - 1}]]
  return [expr {$before + $share * ([lindex $values $index] - $before)}]
}

proc rise_slew {pin corner} {
  with_output_to_variable text { report_slews -corner $corner -digits 3 $pin }
  regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc partition_arrivals {corner} {
  global tap_pins
  set arrivals {}
  foreach pin $tap_pins {
    set partition [get_property [get_cells -of_objects $pin] ref_name]
    set internal [clock_tree_path $partition $corner [rise_slew $pin $corner]]
    lappend arrivals [expr {[clock_arrivals adc_clk $corner $pin] + $internal}]
  }
  return $arrivals
}

# Mean arrival of the top's registers less that of the partitions' registers
proc leaf_offset {corner} {
  global registers
  return [expr {[mean [clock_arrivals adc_clk $corner $registers]] - [mean [partition_arrivals $corner]]}]
}

# The pads go between the spine and the leaf buffer, which keeps the long
# first net of the leaf tree. A pad adds about 10 ps at FF, so the last one
# then takes the fastest of the trim cells that keeps the leaf within the lead.
set registers [register_clock_pins adc_clk]
set pads {}
while {[leaf_offset FF] < -$clock_leaf_lead} {
  if {[llength $pads] == $clock_pad_limit} {
    error "clock: the top's leaf is still early after $clock_pad_limit pad buffers"
  }
  set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [get_pins [get_full_name $leaf]/A] \
             -buffer_name clock_pad -net_name clock_pad -location [list [expr {$root_x - 2.0}] $spine_y]]
  [output_net $pad] setSigType CLOCK
  estimate_parasitics -placement
  lappend pads $pad
  puts [format "pad buffer %d: top registers %+.1f ps from the partitions' at FF" [llength $pads] [leaf_offset FF]]
}

if {[llength $pads]} {
  set last [$block findInst [get_full_name [lindex $pads end]]]
  set best [list [[$last getMaster] getName] [leaf_offset FF]]
  foreach cell $clock_pad_trims {
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set offset [leaf_offset FF]
    if {$offset >= -$clock_leaf_lead && $offset < [lindex $best 1]} {
      set best [list $cell $offset]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  puts [format "last pad buffer %s: top registers %+.1f ps from the partitions' at FF" {*}$best]
}
detailed_placement

# HOLD THE TREE
# Every buffer, gate and net of the top's clock networks is left as built, so
# that the stage's tree builder and the repairs after it keep the balance.
set clock_cells {}
set clock_nets {}
set pending [list [[$block findBTerm adc_clk] getNet] [[$block findBTerm reg_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets [$net getName]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    if {[$inst getName] in $clock_cells} continue
    lappend clock_cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]

# HOLD THE REGISTER PORT'S RESET BUFFER
# Placement buffers every input port. The repairs after the tree builder took
# the buffer on reg_rst_n out of one layout, which left the port driving its
# two synchronizers straight, so that buffer and its net are held too.
set reset_net [[$block findBTerm reg_rst_n] getNet]
set reset_buffers {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
    lappend reset_buffers $inst
  }
}
if {[llength $reset_buffers] != 1} {
  error "clock: reg_rst_n drives [llength $reset_buffers] buffers, not its one port buffer"
}
set reset_buffer [lindex $reset_buffers 0]
set_dont_touch [get_cells [$reset_buffer getName]]
set_dont_touch [get_nets [list [$reset_net getName] [[[$reset_buffer findITerm Y] getNet] getName]]]
puts "reg_rst_n port buffer [$reset_buffer getName] ([[$reset_buffer getMaster] getName]) held"

# FIGURES
set taps [clock_arrivals adc_clk SS $tap_pins]
puts [format "clock spine at y %.3f um: root %.3f, branch points %.3f and %.3f, corner-turn buffer %.3f, branches %.3f um" \
        $spine_y $root_x $west_x $east_x $turn_x $branch_length]
puts [format "taps at SS %s ps (spread %.1f)" [lmap time $taps { format %.1f $time }] \
        [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
foreach corner $kit_corners {
  puts [format "leaf at %s: partition registers %.1f ps, top registers %+.1f ps from them, %d pad buffers" $corner \
          [mean [partition_arrivals $corner]] [leaf_offset $corner] [llength $pads]]
}
puts "clock networks: [llength $clock_cells] cells, [llength $clock_nets] nets held"
