source flow/lib/flow.tcl

open_stage 3_place

# ONE SPARE REMOVED
# Without REMOVED_SPARE the layout is checked as placed.
if {[info exists ::env(REMOVED_SPARE)]} {
  set inst [[ord::get_db_block] findInst $::env(REMOVED_SPARE)]
  if {$inst eq "NULL"} {
    error "the placed layout has no $::env(REMOVED_SPARE) to remove"
  }

  # The tie net's dont_touch is lifted for the removal only, so that the
  # missing cell is the one fault.
  set tie [[$inst findITerm A] getNet]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  $tie setDoNotTouch 1
  puts "removed $::env(REMOVED_SPARE)"
}

check_spares
