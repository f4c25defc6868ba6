lassign $argv build out_dir levels stage
set top [lindex $levels end]

# Every level's files are linked as they are, but for the top's SS SPEF.
foreach level $levels {
  file mkdir $out_dir/$level
  foreach name [list $stage.v ${stage}_SS.spef ${stage}_FF.spef] {
    if {$level eq $top && $name eq "${stage}_SS.spef"} continue
    file link -symbolic $out_dir/$level/$name [file normalize $build/$level/$name]
  }
}

set channel [open $build/$top/${stage}_SS.spef]
set text [read $channel]
close $channel

# The first net that leaves a slot pin of group 0 gets 10,000 times its
# resistance, which takes its path into the bus station far past the period.
if {![regexp {\n\*(\d+) u_group0\n} $text -> group]} {
  error "no u_group0 in the name map"
}
set head [regexp -inline -indices "\\n\\*D_NET \[^\\n\]*\\n\\*CONN\\n(\[^*\]|\\*\[^E\])*?\\*I \\*$group:slot_data\\\[\\d+\\\] O" $text]
if {![llength $head]} {
  error "no net leaves a slot pin of u_group0"
}
set start [lindex $head 0 0]
set end [string first "\n*END" $text $start]
set net [string range $text $start $end]
regexp {\*D_NET (\S+)} $net -> name
set parts [split $net "\n"]
set in_resistance 0
set lines {}
foreach line $parts {
  if {$line eq "*RES"} {
    set in_resistance 1
  } elseif {$in_resistance && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> nodes value]} {
    set line "$nodes [expr {$value * 10000.0}]"
  }
  lappend lines $line
}
set channel [open $out_dir/$top/${stage}_SS.spef w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]][join $lines "\n"][string range $text [expr {$end + 1}] end]
close $channel
puts "slowed net $name of u_group0 in $out_dir/$top/${stage}_SS.spef"
