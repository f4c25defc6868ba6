set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK LEAVES
# wclk and rclk of each macro hang on a leaf buffer of its own in the channel
# beside the pins. It stands before the tree is built, so that the tree
# builder balances the macro pins with the bank registers instead of hanging
# 600 fF on the tree afterwards. Leaves and their nets are dont_touch, since
# the tree builder would otherwise copy each leaf once per pin and build
# another level below it.
set leaves {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  set pin [[$inst findITerm wclk] getBBox]
  set outline [$inst getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set middle_x [expr {([$outline xMin] + [$outline xMax]) / 2.0 / $dbu}]
  set x [expr {$pin_x < $middle_x ? $pin_x - $macro_leaf_offset : $pin_x + $macro_leaf_offset}]
  regsub -all {\.} $name _ base
  set leaf [insert_buffer -buffer_cell $macro_leaf_buffer -load_pins [get_pins [list $name/wclk $name/rclk]] \
              -buffer_name ${base}_clock_leaf -net_name ${base}_clock -location [list $x $pin_y]]
  lappend leaves $leaf
  lappend leaf_nets [get_nets -of_objects [get_pins $name/wclk]]
}
set_dont_touch $leaves
set_dont_touch $leaf_nets
puts "macro clock leaves: [llength $leaves]"
detailed_placement
