# Puts the routed changed nets of the scratch session into the edited DEF:
#   tclsh eco/2.1/splice.tcl EDITED.def SCRATCH.def NETS.txt OUTPUT.def
# Every other net, and every other line, stays as in the edited DEF.
lassign $argv edited_path scratch_path nets_path output_path

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Entries of a section, by name, each a list of its lines
proc section_entries {lines section} {
  set entries [dict create]
  set inside 0
  set name ""
  foreach line $lines {
    if {[regexp "^$section \\d+ ;" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp "^END $section" $line]} break
    if {[regexp {^\s+- (\S+)} $line -> name]} {
      dict set entries $name [list $line]
    } elseif {$name ne ""} {
      dict lappend entries $name $line
    }
  }
  return $entries
}

set edited [read_lines $edited_path]
set scratch [read_lines $scratch_path]
set names [split [string trim [join [read_lines $nets_path] "\n"]] "\n"]
set routed [section_entries $scratch NETS]
set edited_vias [section_entries $edited VIAS]
set scratch_vias [section_entries $scratch VIAS]

# Vias that the router defined and the edited DEF lacks
set new_vias {}
set new_via_count 0
dict for {name entry} $scratch_vias {
  if {![dict exists $edited_vias $name]} {
    lappend new_vias {*}$entry
    incr new_via_count
  }
}

foreach name $names {
  if {![dict exists $routed $name]} {
    error "splice: $name is not in $scratch_path"
  }
  set text [join [dict get $routed $name] "\n"]
  set pins [regexp -all {\( \S+ \S+ \)} [lindex [split $text +] 0]]
  if {$pins > 1 && ![string match "*ROUTED*" $text]} {
    error "splice: $name has no wiring in $scratch_path"
  }
}

set output {}
set section ""
set replaced 0
set skipping 0
foreach line $edited {
  if {[regexp {^(NETS|VIAS) (\d+) ;} $line -> section count]} {
    if {$section eq "VIAS"} {
      set line "VIAS [expr {$count + $new_via_count}] ;"
    }
    lappend output $line
    continue
  }
  if {[regexp {^END (NETS|VIAS)} $line]} {
    if {$section eq "VIAS"} {
      lappend output {*}$new_vias
    }
    set section ""
    set skipping 0
    lappend output $line
    continue
  }
  if {$section eq "NETS" && [regexp {^\s+- (\S+)} $line -> name]} {
    set skipping [expr {$name in $names}]
    if {$skipping} {
      lappend output {*}[dict get $routed $name]
      incr replaced
      continue
    }
  }
  if {!$skipping} {
    lappend output $line
  }
}
if {$replaced != [llength $names]} {
  error "splice: [llength $names] nets to replace, $replaced found in $edited_path"
}

set file [open $output_path.tmp w]
puts -nonewline $file [join $output "\n"]
close $file
file rename -force $output_path.tmp $output_path
puts "splice: $replaced nets and $new_via_count vias from $scratch_path"
