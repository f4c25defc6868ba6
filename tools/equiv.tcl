package require json

source flow/lib/kit.tcl

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set threads $::env(THREADS)
set removed_ports {scan_out}

# RUN FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
file delete -force $::env(RUN_DIR)
file mkdir $::env(RUN_DIR)/inputs
set run_dir [exec realpath $::env(RUN_DIR)]
set stages [exec realpath $::env(STAGES)]
set inputs $run_dir/inputs

# LIBRARIES
set libraries [kit_libs SS]
foreach macro $::env(MACROS) {
  lappend libraries [kit_macro_lib $macro]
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

# REFERENCE
set reference_options [list --top $level -I $::env(RTL_DIR) --threads $threads \
                         --findings $inputs/reference.findings -o $inputs/reference.v]
foreach library $libraries {
  lappend reference_options --lib $library
}
foreach box $::env(BLACKBOXES) {
  lappend reference_options --blackbox $box
}
foreach port $removed_ports {
  lappend reference_options --remove-port $port
}
exec $::env(GATESYN) ref {*}$reference_options {*}$::env(RTL_FILES) > $run_dir/reference.log 2>@1

set channel [open $inputs/reference.findings]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x z undriven init latch async full_case parallel_case case_equality library stop}} {
    puts "reference: $line"
  }
}
close $channel

# CANDIDATE
# A copy of the netlist without the scan outputs, which the RTL ties, and
# without the physical-only cells, which have no Liberty.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices [format {module\s+%s\s*\(([^;]*)\)\s*;} $level] $text -> ports]} {
  error "$netlist has no module $level"
}
set names [lmap name [split [string range $text {*}$ports] ,] { string trim $name }]
foreach port $removed_ports {
  set names [lsearch -all -inline -exact -not $names $port]
  set declaration [format {\n(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;} $port]
  if {![regsub $declaration $text "\n\\1wire\\2 $port;" text]} {
    error "$netlist has no output $port"
  }
}
set text [string replace $text {*}$ports [join $names ", "]]
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
    lappend kept $line
  }
}
set channel [open $inputs/netlist.v w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# JOB
set channel [open tools/equiv_job.yaml]
set job [read $channel]
close $channel
set job [string map [list \
  @TOP@ $level \
  @LIBERTY@ [join [lmap file $libraries { string cat ' $file ' }] ", "] \
  @CLOCKS@ [join [lmap clock $clocks { string cat ' $clock ' }] ", "] \
  @HINTS@ $stages \
  @THREADS@ $threads] $job]
# Several clocks need the control rule off, so glitches and crossings are
# left to the sign-off crossing check.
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
# An eqcheck that cannot be started counts as 5, its own code for a tool
# that could not run.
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
puts [format "%s: %s (%.1f s, %s)" $level [regsub {^.*Verdict: } [lindex $verdict end] {}] $seconds $run_dir]
exit $code
