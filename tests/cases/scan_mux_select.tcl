# Copies release 2.1's final top DEF with the select pins of the flag's scan
# mux moved from the scan enable net to their cluster's tie net.
lassign $argv build_dir out_dir

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The mux gates by their roles in the ECO's list of used spares
set roles [dict create]
foreach line [split [read_file $build_dir/reports/eco_spares.txt] "\n"] {
  if {[regexp {^(spare_\d+_\d+_[a-z]+)\s+\S+\s+(\S+)} $line -> name role]} {
    dict set roles $role $name
  }
}
set pins {}
foreach {role pin} {flag_shift_n A flag_mux A1} {
  if {![dict exists $roles $role]} {
    error "scan mux fault: $build_dir/reports/eco_spares.txt has no $role"
  }
  lappend pins [dict get $roles $role] $pin
}

set text [read_file $build_dir/6_final.def]
foreach {inst pin} $pins {
  set token "( $inst $pin )"
  set start [string first $token $text]
  if {$start < 0} {
    error "scan mux fault: no pin $inst $pin in the DEF"
  }
  set text [string replace $text $start [expr {$start + [string length $token] - 1}] ""]
  regexp {^(spare_\d+_\d+)_} $inst -> cluster
  set tie "\n    - ${cluster}_low "
  set at [string first $tie $text]
  if {$at < 0} {
    error "scan mux fault: no tie net ${cluster}_low in the DEF"
  }
  set text [string replace $text $at [expr {$at + [string length $tie] - 1}] "$tie$token "]
}

file mkdir $out_dir
set channel [open $out_dir/6_final.def w]
puts -nonewline $channel $text
close $channel
puts "scan mux fault: [join [lmap {inst pin} $pins { string cat $inst/$pin }] {, }] moved to the tie net in $out_dir/6_final.def"
