lassign $argv source_dir target_dir

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Every kit cell of the placed netlist turns SLVT.
set netlist [read_file $source_dir/3_place.v]
set cells [regsub -all -line {^(\s*\w+_ASAP7_75t_)(L|R)(\s)} $netlist {\1SL\3} netlist]
if {$cells == 0} {
  puts stderr "no kit cells in $source_dir/3_place.v"
  exit 1
}
file mkdir $target_dir
write_file $target_dir/3_place.v $netlist

# A later stage adds one hold buffer for every three cells, well above the
# allowed area.
set end [string last "endmodule" $netlist]
set buffers ""
for {set index 0} {$index < $cells / 3} {incr index} {
  append buffers " BUFx2_ASAP7_75t_R hold$index (.A(hold_in$index), .Y(hold_out$index));\n"
}
write_file $target_dir/4_cts.v "[string range $netlist 0 [expr {$end - 1}]]$buffers[string range $netlist $end end]"
