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

# TAPS
# A tap is a partition's clock pin. The groups' pins lie at the middle of
# their east edges and the corner turn's at the middle of its west edge, so
# all five face the strip.
set group_taps [lmap name $group_instances { [$block findInst $name] findITerm adc_clk }]
set turn_tap [[$block findInst $turn_instance] findITerm adc_clk]
set tap_heights [lmap iterm $group_taps { lindex [pin_centre $iterm] 1 }]

# SPINE
# The spine runs up the middle of the strip on M7. The root sits at the mean
# height of the group taps, and each half of the spine ends at a branch point
# halfway between the two taps that it serves, so that all four group
# branches have the same length.
set row_left {}
set row_right {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_left [$box xMin]
  lappend row_right [$box xMax]
}
set spine_x [expr {([tcl::mathfunc::min {*}$row_left] + [tcl::mathfunc::max {*}$row_right]) / 2.0 / $dbu}]
set root_y [mean $tap_heights]
set north_y [mean [lrange $tap_heights 0 1]]
set south_y [mean [lrange $tap_heights 2 3]]
set branch_length [expr {[lindex $tap_heights 0] - $north_y}]
set turn_y [expr {[lindex [pin_centre $turn_tap] 1] + $branch_length}]

# ROOT
# The trunk from the west pin runs along the middle channel on M6 into the
# root, which drives the spine.
set root [insert_buffer -buffer_cell $clock_trunk_cell -net adc_clk -buffer_name clock_root \
            -net_name clock_spine -location [list $spine_x $root_y]]

# BRANCHES
# Two group taps hang on each end of the spine. The corner turn's single tap
# gets a buffer of half the drive, placed one branch length from its pin, so
# that its branch matches the groups' in delay.
set north_taps [lmap name [lrange $group_instances 0 1] { get_pins $name/adc_clk }]
set south_taps [lmap name [lrange $group_instances 2 3] { get_pins $name/adc_clk }]
set north [insert_buffer -buffer_cell $clock_branch_cell -load_pins $north_taps -buffer_name clock_north \
             -net_name clock_north -location [list $spine_x $north_y]]
set south [insert_buffer -buffer_cell $clock_branch_cell -load_pins $south_taps -buffer_name clock_south \
             -net_name clock_south -location [list $spine_x $south_y]]
set east [insert_buffer -buffer_cell $clock_turn_cell -load_pins [get_pins $turn_instance/adc_clk] \
            -buffer_name clock_east -net_name clock_east -location [list $spine_x $turn_y]]

# TOP LEAF
# The top's own registers hang on a sixth leaf beside the root. Its tree is
# left to the tree builder.
set spine_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set branch_buffers [lmap buffer [list $north $south $east] { get_full_name $buffer }]
set leaf_loads {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branch_buffers} {
    lappend leaf_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set leaf [insert_buffer -buffer_cell $clock_branch_cell -load_pins $leaf_loads -buffer_name clock_leaf \
            -net_name clock_leaf -location [list $spine_x [expr {$root_y - 1.0}]]]

# TREE NETS
# Trunk, spine and branches get twice the width and spacing, and they and their
# buffers stay as built. The branch points halve the spine, so the group
# branches come out equal in length without any matching by the router.
set tree_nets [list [[$block findBTerm adc_clk] getNet] $spine_net]
foreach buffer [list $north $south $east] {
  lappend tree_nets [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}
set tree_names [lmap net $tree_nets { $net getName }]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $tree_names {
  assign_ndr -ndr clock_trunk -net $name
}
foreach buffer [list $root $north $south $east $leaf] {
  set_dont_touch $buffer
}
set_dont_touch [get_nets $tree_names]

detailed_placement
foreach buffer [list $root $north $south $east $leaf] {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}

# LEAF TREES
# The tree builder builds only below the nets that it is given: the top's
# leaf, the nets behind the top's clock gates, which it would otherwise leave
# bare, and the register port's clock.
set leaf_net [[[$block findInst [get_full_name $leaf]] findITerm Y] getNet]
set leaf_nets [list [$leaf_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_leaf_cells -apply_ndr none

puts [format "clock spine at x %.3f um: root %.3f, branches %.3f and %.3f, corner-turn buffer %.3f, branch %.3f um" \
        $spine_x $root_y $north_y $south_y $turn_y $branch_length]
