package require json

source flow/lib/kit.tcl

set level $::env(LEVEL)
set threads $::env(THREADS)
set removed_ports {scan_out}

# NAME MAP
set names [dict create]
set channel [open $::env(NAME_MAP)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set names {*}$line
  }
}
close $channel
if {![dict exists $names $level]} {
  error "$::env(NAME_MAP) has no new name for $level"
}
set renamed_level [dict get $names $level]

# RUN FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
file delete -force $::env(RUN_DIR)
file mkdir $::env(RUN_DIR)/inputs
set run_dir [exec realpath $::env(RUN_DIR)]
set inputs $run_dir/inputs

# LIBRARIES
# The partitions are boxes at the top, read from their renamed Liberty views.
set libraries [kit_libs SS]
foreach macro $::env(MACROS) {
  lappend libraries [kit_macro_lib $macro]
}
foreach file $::env(BOX_LIBS) {
  lappend libraries [exec realpath $file]
}

# CLOCKS
set design_file designs/$level.json
if {![file exists $design_file]} {
  set design_file design.json
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
if {[dict get $design top] ne $level} {
  error "$design_file describes [dict get $design top], not $level"
}
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

# NETLIST COPIES
# Both copies lose the scan outputs and the cells without pins (taps and
# fillers), which have no Liberty. eqcheck pairs boxes by cell name, so the
# reference's partition instances take their new names from the map.
proc prepare {source target top boxes} {
  global removed_ports names
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regexp -indices [format {module\s+%s\s*\(([^;]*)\)\s*;} $top] $text -> ports]} {
    error "$source has no module $top"
  }
  set ports_kept [lmap name [split [string range $text {*}$ports] ,] { string trim $name }]
  foreach port $removed_ports {
    set ports_kept [lsearch -all -inline -exact -not $ports_kept $port]
    set declaration [format {\n(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;} $port]
    if {![regsub $declaration $text "\n\\1wire\\2 $port;" text]} {
      error "$source has no output $port"
    }
  }
  set text [string replace $text {*}$ports [join $ports_kept ", "]]
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
      continue
    }
    if {[regexp {^(\s*)(\S+)(\s+\S+\s*\(.*)$} $line -> indent cell rest] && $cell in $boxes} {
      set line $indent[dict get $names $cell]$rest
    }
    lappend kept $line
  }
  set channel [open $target w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}

prepare $::env(REFERENCE) $inputs/reference.v $level $::env(BLACKBOXES)
prepare $::env(NETLIST) $inputs/netlist.v $renamed_level {}

# JOB
set channel [open tools/rename_equiv_job.yaml]
set job [read $channel]
close $channel
set job [string map [list \
  @TOP@ $level \
  @RENAMED_TOP@ $renamed_level \
  @LIBERTY@ [join [lmap file $libraries { string cat ' $file ' }] ", "] \
  @CLOCKS@ [join [lmap clock $clocks { string cat ' $clock ' }] ", "] \
  @THREADS@ $threads] $job]
if {[llength $clocks] > 1} {
  append job "control_rule: off\n"
}
set channel [open $run_dir/job.yaml w]
puts -nonewline $channel $job
close $channel

# PROOF
cd $run_dir
set start [clock milliseconds]
set status [catch {exec $::env(EQCHECK) --config job.yaml > eqcheck.out 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  lassign $::errorCode kind process code
  if {$kind ne "CHILDSTATUS"} {
    set code 5
  }
}
set channel [open eqcheck.out]
set verdict [lsearch -inline -all [split [read $channel] "\n"] {*Verdict:*}]
close $channel
if {[llength $verdict] == 0} {
  set verdict "no verdict"
}
puts [format "%s against %s: %s (%.1f s, %s)" $renamed_level $level \
        [regsub {^.*Verdict: } [lindex $verdict end] {}] $seconds $run_dir]
exit $code
