package require json
package require json::write

# Writes the design description of a patched copy of the sources. Paths into
# rtl/ and tb/ point into the copy, and everything else is kept as it is.
lassign $argv source prefix target

set channel [open $source]
set design [json::json2dict [read $channel]]
close $channel

proc moved {path} {
  global prefix
  if {[regexp {^(rtl|tb)(/|$)} $path]} {
    return $prefix/$path
  }
  return $path
}

# JSON WRITER
# Lists of strings stay lists, numbers stay numbers, and a key whose value is
# a list of objects keeps each object.
proc encode {value key} {
  if {$key in {files inc data plusargs macros documents sdc}} {
    return [json::write array {*}[lmap item $value { encode $item {} }]]
  }
  if {$key in {clocks more_resets}} {
    return [json::write array {*}[lmap item $value { encode_object $item }]]
  }
  if {$key in {reset bench flow goal lineage}} {
    return [encode_object $value]
  }
  if {$value eq "null"} {
    return null
  }
  if {$value in {true false} || [string is double -strict $value]} {
    return $value
  }
  return [json::write string $value]
}

proc encode_object {object} {
  set fields {}
  dict for {key value} $object {
    lappend fields $key [encode $value $key]
  }
  return [json::write object {*}$fields]
}

# PATHS
dict set design files [lmap path [dict get $design files] { moved $path }]
dict set design inc [lmap path [dict get $design inc] { moved $path }]
dict set design model [moved [dict get $design model]]
set bench [dict get $design bench]
dict set bench files [lmap path [dict get $bench files] { moved $path }]
dict set bench inc [lmap path [dict get $bench inc] { moved $path }]
dict set design bench $bench

set channel [open $target w]
puts $channel [encode_object $design]
close $channel
