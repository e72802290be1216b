# Seven-metal ASAP7 platform

set removed_layers {M8 M9 V7 V8 V9}
set removed_metals {8 9}

if {$argc < 1 || $argc > 2 || ($argc == 2 && [lindex $argv 1] ne "-router")} {
  puts "usage: tclsh reduce_stack.tcl TARGET_DIR ?-router?"
  exit 1
}

# Drop Pad as well in the router's view
# The detailed router takes routing and cut layers as alternating and
# crashes in track assignment on M7 when Pad, a routing layer, lies directly
# above it. Place and route therefore run on this view, and the finish stage
# reads the routed block back onto the platform.
if {$argc == 2} {
  lappend removed_layers Pad
  lappend removed_metals 10
}
set source_dir [file join $env(FLOW_HOME) platforms asap7]
set target_dir [file normalize [lindex $argv 0]]
set work_dir $target_dir.partial

proc read_bytes {path} {
  set channel [open $path rb]
  set text [read $channel]
  close $channel
  return $text
}

proc write_bytes {path text} {
  set channel [open $path wb]
  puts -nonewline $channel $text
  close $channel
}

# Drop LAYER, VIA and VIARULE sections that define or use a removed layer
proc reduce_lef {text} {
  global removed_layers
  set kept {}
  set section {}
  set section_name {}
  set dropped {}
  foreach line [split $text \n] {
    if {$section_name eq ""} {
      if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match *\;* $line]} {
        set section_name $name
        set section_kind $kind
        set section [list $line]
        set uses_removed [expr {$name in $removed_layers}]
      } else {
        lappend kept $line
      }
      continue
    }
    lappend section $line
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
      set uses_removed 1
    }
    if {[regexp {^END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $section_name} {
      if {$uses_removed} {
        lappend dropped "$section_kind $section_name"
      } else {
        lappend kept {*}$section
      }
      set section_name {}
    }
  }
  if {$section_name ne ""} {
    error "unterminated LEF section $section_name"
  }
  return [list [join $kept \n] $dropped]
}

# Drop extraction blocks of a removed metal or against one
# OpenRCX indexes the rules by routing level and crashes on a gap, so the
# levels above M9 (Pad) move down and LayerCount shrinks to match the LEF.
proc renumber_level {level} {
  global removed_metals
  set shift 0
  foreach metal $removed_metals {
    if {$metal < $level} {
      incr shift
    }
  }
  return [expr {$level - $shift}]
}

proc reduce_rules {text} {
  global removed_metals
  set kept {}
  set dropped {}
  set dropping 0
  foreach line [split $text \n] {
    if {[regexp {^LayerCount\s+(\d+)$} $line -> count]} {
      set line "LayerCount [expr {$count - [llength $removed_metals]}]"
    } elseif {[regexp {^Metal\s+\d+} $line]} {
      set dropping 0
      set words {}
      foreach word [split $line " "] {
        if {[string is digit -strict $word]} {
          if {$word in $removed_metals} {
            set dropping 1
          }
          set word [renumber_level $word]
        }
        lappend words $word
      }
      if {$dropping} {
        lappend dropped [string trim $line]
      }
      set line [join $words " "]
    } elseif {[regexp {^END\s+DensityModel} $line]} {
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  return [list [join $kept \n] $dropped]
}

# Drop layer map entries, connections and symbols of removed layers
proc reduce_klayout {text} {
  global removed_layers
  set kept {}
  set dropped {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head entries tail]} {
      set entries_kept {}
      foreach entry [split $entries \;] {
        set layer [lindex [split [string trim $entry '] " .:"] 0]
        if {$layer in $removed_layers} {
          lappend dropped "map $entry"
        } else {
          lappend entries_kept $entry
        }
      }
      lappend kept $head[join $entries_kept \;]$tail
      continue
    }
    if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
      set hit 0
      foreach layer [split $layers ,] {
        if {$layer in $removed_layers} {
          set hit 1
        }
      }
      if {$hit} {
        lappend dropped "connection $layers"
        continue
      }
    }
    if {[regexp {<symbols>([^=]+)=} $line -> layer] && $layer in $removed_layers} {
      lappend dropped "symbol $layer"
      continue
    }
    lappend kept $line
  }
  return [list [join $kept \n] $dropped]
}

# Drop script lines that name a removed layer
proc reduce_lines {text} {
  global removed_layers
  set kept {}
  set dropped {}
  set pattern "\\m([join $removed_layers |])\\M"
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      lappend dropped [string trim $line]
    } else {
      lappend kept $line
    }
  }
  return [list [join $kept \n] $dropped]
}

# Copy the installed platform
puts "reduce_stack: copying $source_dir"
file delete -force $work_dir
file copy $source_dir $work_dir

# Reduce the stack files
# OpenROAD stops on a layer or via that the technology lacks (EST-0205 in
# setRC.tcl, IFP-0010 in make_tracks.tcl), so their M8, M9, V7 and V8 lines
# are removed as well.
set reductions [list \
  lef/asap7_tech_1x_201209.lef reduce_lef \
  rcx_patterns.rules reduce_rules \
  KLayout/asap7.lyt reduce_klayout \
  setRC.tcl reduce_lines \
  openRoad/make_tracks.tcl reduce_lines]
foreach {path command} $reductions {
  set file [file join $work_dir $path]
  set original [read_bytes $file]
  lassign [$command $original] reduced dropped
  if {[llength $dropped] == 0} {
    error "reduce_stack: nothing removed from $path"
  }
  write_bytes $file $reduced
  puts "reduce_stack: $path lost [llength $dropped] items, [expr {[string length $original] - [string length $reduced]}] bytes"
  if {[llength $dropped] <= 16} {
    foreach item $dropped {
      puts "  removed $item"
    }
  }
}

# Replace the previous platform in one step
file delete -force $target_dir
file rename $work_dir $target_dir
puts "reduce_stack: wrote $target_dir"
