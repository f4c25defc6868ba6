# Prints the RTL files under a top module, one module a file named as the module.
# Black boxes are listed but not entered, and included headers follow their users.

set top [lindex $argv 0]
set boxes [lindex $argv 1]
set dir [lindex $argv 2]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  return $text
}

set files {}
set pending [list $top]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending module]
  if {$module in $seen} continue
  lappend seen $module
  set path $dir/$module.v
  if {![file exists $path]} {
    puts stderr "rtl_files: no file for module $module"
    exit 1
  }
  set text [read_text $path]
  foreach {match header} [regexp -all -inline {`include\s+"([^"]+)"} $text] {
    if {"$dir/$header" ni $files} { lappend files $dir/$header }
  }
  lappend files $path
  if {$module in $boxes && $module ne $top} continue
  foreach word [lsort -unique [regexp -all -inline {\m[A-Za-z_][A-Za-z0-9_]*\M} $text]] {
    if {$word ne $module && [file exists $dir/$word.v]} { lappend pending $word }
  }
}
puts [join $files " "]
