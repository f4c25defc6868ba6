source flow/lib/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_db $::env(SOURCE_DB)

# Without its connection rules the database cannot mend the pin again.
clear_global_connect

# SUPPLY PIN CUT
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    puts "supply pin VDD of [$inst getName] cut"
    break
  }
}

write_db $::env(TARGET_DB)
