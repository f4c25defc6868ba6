# LOGIC CONES
# Procedures of a functional ECO: read a synthesized netlist, copy the fan-in
# cone of a register from it into the database, and remove the logic that no
# longer drives anything. Registers, ports and partition pins are matched by
# name, gates and nets are not.

# SYNTHESIZED NETLIST
# One flat module as synthesis writes it: a cell header line, one line a pin,
# and a closing line. Buses in braces stay as written, and a cone that reaches
# one stops with an error.
proc read_netlist {path} {
  set cells [dict create]
  set drivers [dict create]
  set channel [open $path]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name] && $master ni {module input output wire}} {
      set cell $name
      dict set cells $cell master $master
      dict set cells $cell pins {}
    } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
      set net [string trim $net]
      regsub {^\\} $net {} net
      dict set cells $cell pins $pin $net
      if {[pin_is_output $master $pin]} {
        dict set drivers $net [list $cell $pin]
      }
    } elseif {[regexp {^\s+\);} $line]} {
      set cell ""
    }
  }
  close $channel
  return [dict create cells $cells drivers $drivers]
}

proc pin_is_output {master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return 0
  }
  set mterm [$master findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
}

# A cell whose output ends a cone: a flip-flop, a clock gate, a macro or a
# partition. Everything else is combinational logic.
proc is_cone_end {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {$master eq "NULL" || [$master isBlock] || [$master isSequential]
                || [string match ICG* $master_name]}]
}

# FAN-IN CONE
# Gates of the netlist between a register's D pin and the registers, ports
# and partition pins that feed it
proc cone_cells {netlist register} {
  set cells [dict get $netlist cells]
  set drivers [dict get $netlist drivers]
  set found {}
  set pending [list [dict get $cells $register pins D]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[string match "\{*" $net] || [regexp {^[0-9]+'} $net]} {
      error "cone of $register reaches $net, which the ECO does not copy"
    }
    if {![dict exists $drivers $net]} {
      continue
    }
    set cell [lindex [dict get $drivers $net] 0]
    if {$cell in $found || [is_cone_end [dict get $cells $cell master]]} {
      continue
    }
    lappend found $cell
    dict for {pin input} [dict get $cells $cell pins] {
      if {![pin_is_output [dict get $cells $cell master] $pin]} {
        lappend pending $input
      }
    }
  }
  return $found
}

# The database net that a cone input of the netlist stands for: the output of
# the register or partition of the same name, or the port.
proc database_net {netlist net} {
  set block [ord::get_db_block]
  set drivers [dict get $netlist drivers]
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "cone input $cell.$pin has no instance of that name in the database"
    }
    set database [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "cone input $net is neither a cell output nor a port"
    }
    set database [$bterm getNet]
  }
  if {$database eq "NULL"} {
    error "cone input $net has no net in the database"
  }
  return $database
}

# COPY
# Creates the gates of the registers' cones once under PREFIX, with their
# inner nets, joins their inputs to the database's nets, and moves each
# register's D pin onto its copy. Returns the new instances in the order
# found from the registers backwards, the nets they touch, and the registers'
# old D nets.
proc copy_cones {netlist registers prefix} {
  set block [ord::get_db_block]
  set cells [dict get $netlist cells]
  set gates {}
  foreach register $registers {
    foreach cell [cone_cells $netlist $register] {
      if {$cell ni $gates} {
        lappend gates $cell
      }
    }
  }

  # Nets that a copied gate drives are new, the rest come from the database.
  set nets [dict create]
  foreach cell $gates {
    dict for {pin net} [dict get $cells $cell pins] {
      if {[pin_is_output [dict get $cells $cell master] $pin]} {
        dict set nets $net [odb::dbNet_create $block ${prefix}[plain_name $net]]
      }
    }
  }
  set new {}
  foreach cell $gates {
    set master [[ord::get_db] findMaster [dict get $cells $cell master]]
    set inst [odb::dbInst_create $block $master ${prefix}[plain_name $cell]]
    lappend new $inst
    dict for {pin net} [dict get $cells $cell pins] {
      if {![dict exists $nets $net]} {
        dict set nets $net [database_net $netlist $net]
      }
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
  }

  # Each register's D pin leaves its old net for the cone's output.
  set old {}
  foreach register $registers {
    set d [[$block findInst $register] findITerm D]
    lappend old [$d getNet]
    set root [dict get $cells $register pins D]
    if {![dict exists $nets $root]} {
      dict set nets $root [database_net $netlist $root]
    }
    $d disconnect
    $d connect [dict get $nets $root]
  }
  return [dict create instances $new nets [dict values $nets] old $old]
}

proc plain_name {name} {
  return [string map {"[" _ "]" _ . _ $ _} $name]
}

# DEAD LOGIC
# Removes each gate whose outputs drive nothing, and then the gates that fed
# only it, and returns the names removed. Registers, clock cells, macros and
# partitions stay even when unloaded.
proc net_is_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc sweep_dead {nets} {
  set block [ord::get_db_block]
  set removed {}
  set pending [lmap net $nets { $net getName }]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![net_is_unloaded $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_cone_end [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set unloaded 1
      set inputs {}
      foreach other_iterm [$inst getITerms] {
        set other [$other_iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$other_iterm isOutputSignal] && ![net_is_unloaded $other]} {
          set unloaded 0
        }
        if {[$other_iterm isInputSignal]} {
          lappend inputs [$other getName]
        }
      }
      if {$unloaded} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
