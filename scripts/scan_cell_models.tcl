source flow/lib/kit.tcl

lassign $argv output
set model_dir $kit_dir/verilog/stdcell

# LIBERTY FUNCTIONS
# Pins, directions, functions and state of every cell of one threshold, with
# the threshold taken off the names
proc cell_functions {vt} {
  global kit_lib_dir
  set functions [dict create]
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set path [glob $kit_lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    set cell ""
    foreach {match group name attribute value} [regexp -all -inline -line \
        {^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)|^\s*(direction|function|next_state|clocked_on|enable|data_in|state_function)\s*:\s*"?([^";]*)"?\s*;} $text] {
      if {$group eq "cell"} {
        regsub {_ASAP7_75t_[A-Z]+$} [string trim $name] {} cell
        dict set functions $cell {}
      } elseif {$cell ne ""} {
        dict lappend functions $cell [string trim "$group $name $attribute $value"]
      }
    }
  }
  return $functions
}

set reference [cell_functions RVT]
set flavours {}
foreach {vt tag} {LVT L SLVT SL} {
  dict set flavours $tag [cell_functions $vt]
}

# MODELS
# A cell of another threshold becomes a wrapper around the RVT model, once
# Liberty shows the same pins and functions.
set channel [open $output w]
set count 0
set mismatches {}
foreach path [glob -directory $model_dir asap7sc7p5t_*_RVT_*.v empty.v] {
  set source [open $path]
  set base ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $line -> base ports]} {
      set ports [regexp -all -inline {\w+} $ports]
      set declarations {}
    } elseif {$base ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
      lappend declarations "  $direction $names;"
    } elseif {$base ne "" && [regexp {^\s*endmodule} $line]} {
      dict for {tag functions} $flavours {
        if {[llength $ports]} {
          if {![dict exists $functions $base]} continue
          if {![dict exists $reference $base] || [dict get $functions $base] ne [dict get $reference $base]} {
            lappend mismatches ${base}_ASAP7_75t_$tag
            continue
          }
        }
        puts $channel "module ${base}_ASAP7_75t_$tag ([join $ports {, }]);"
        foreach declaration $declarations {
          puts $channel $declaration
        }
        set connections [lmap port $ports { format ".%s(%s)" $port $port }]
        puts $channel "  ${base}_ASAP7_75t_R rvt ([join $connections {, }]);"
        puts $channel "endmodule\n"
        incr count
      }
      set base ""
    }
  }
  close $source
}
close $channel

if {[llength $mismatches]} {
  puts stderr "cell models: Liberty gives these cells other functions than their RVT twins: [join $mismatches {, }]"
  file delete $output
  exit 1
}
puts "cell models: $count wrappers in $output"
