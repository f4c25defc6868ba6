lassign $argv source target port

set channel [open $source]
set text [read $channel]
close $channel

# BUFFER TO INVERTER
set escaped [string map {[ \\[ ] \\]} $port]
set pattern [format {\n(\s*)BUF\S+(\s+\S+\s*\([^;]*\.Y\(%s\)\s*\)\s*;)} $escaped]
if {![regsub $pattern $text "\n\\1INVx2_ASAP7_75t_L\\2" text]} {
  puts stderr "no buffer drives $port in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
