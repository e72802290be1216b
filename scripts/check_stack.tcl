# Seven-metal platform check

set removed_layers {M8 M9 V7 V8 V9}
set removed_metals {8 9}
set layer_pattern "\\m([join $removed_layers |])\\M"

if {$argc != 1} {
  puts "usage: tclsh check_stack.tcl REDUCED_PLATFORM_DIR"
  exit 1
}
set kit_dir [file join $env(FLOW_HOME) platforms asap7]
set reduced_dir [file normalize [lindex $argv 0]]
set problems 0

proc fail {message} {
  global problems
  puts "check_stack: FAIL $message"
  incr problems
}

proc read_bytes {path} {
  set channel [open $path rb]
  set text [read $channel]
  close $channel
  return $text
}

proc list_files {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending folder]
    foreach path [glob -nocomplain -directory $folder -types {f d l} *] {
      if {[file tail $path] in {. ..}} {
        continue
      }
      if {[file type $path] eq "directory"} {
        lappend pending $path
      } else {
        lappend found [string range $path [string length $root]+1 end]
      }
    }
  }
  return [lsort $found]
}

# Split text into lines that keep their newline
proc lines_of {text} {
  return [regexp -all -inline {[^\n]*\n|[^\n]+$} $text]
}

# Split a technology LEF into single gap lines and LAYER, VIA or VIARULE sections
proc lef_units {text} {
  set units {}
  set name {}
  foreach line [lines_of $text] {
    if {$name eq ""} {
      if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
        set section $line
      } else {
        lappend units [list gap $line]
      }
      continue
    }
    append section $line
    if {[regexp {^END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $name} {
      lappend units [list section $section "$kind $name"]
      set name {}
    }
  }
  if {$name ne ""} {
    fail "unterminated LEF section $name"
  }
  return $units
}

# Split extraction rules into Metal blocks and the lines around them
proc rules_units {text} {
  set units {}
  set block {}
  foreach line [lines_of $text] {
    if {[regexp {^Metal\s+\d+} $line]} {
      if {$block ne ""} {
        lappend units [list section $block $header]
      }
      set block $line
      set header [string trim $line]
    } elseif {$block ne "" && ![regexp {^END\s+DensityModel} $line]} {
      append block $line
    } else {
      if {$block ne ""} {
        lappend units [list section $block $header]
        set block {}
      }
      lappend units [list gap $line]
    }
  }
  if {$block ne ""} {
    lappend units [list section $block $header]
  }
  return $units
}

# Renumber the kit's rules as the reduced stack must index them
# OpenRCX indexes the rules by routing level, so Pad moves from level 10 to 8
# and LayerCount drops by two.
proc renumbered_rules_units {text} {
  global removed_metals
  set units {}
  foreach unit [rules_units $text] {
    lassign $unit kind body label
    if {[regexp {^LayerCount (\d+)\n$} $body -> count]} {
      set body "LayerCount [expr {$count - [llength $removed_metals]}]\n"
    }
    if {$kind eq "section"} {
      set words {}
      foreach word [split $label " "] {
        if {[string is digit -strict $word]} {
          set shift 0
          foreach metal $removed_metals {
            if {$metal < $word} {
              incr shift
            }
          }
          set word [expr {$word - $shift}]
        }
        lappend words $word
      }
      set body [join $words " "][string range $body [string length $label] end]
    }
    lappend units [list $kind $body $label]
  }
  return $units
}

# Split a script or KLayout file into lines, and a layer map into its entries
proc line_units {text} {
  set units {}
  foreach line [lines_of $text] {
    if {[regexp {^(\s*<layer-map>layer_map\()([^)]*)(\).*)$} $line -> head entries tail]} {
      lappend units [list gap $head]
      set separator {}
      foreach entry [split $entries \;] {
        lappend units [list section $separator$entry "map $entry"]
        set separator \;
      }
      lappend units [list gap $tail]
    } else {
      lappend units [list section $line [string trim $line]]
    }
  }
  return $units
}

# Report the first place where two texts part
proc first_difference {path expected reduced} {
  set index 0
  foreach expected_line [split $expected \n] reduced_line [split $reduced \n] {
    incr index
    if {$expected_line ne $reduced_line} {
      set column 0
      while {[string index $expected_line $column] eq [string index $reduced_line $column]} {
        incr column
      }
      set first [expr {max(0, $column - 20)}]
      set last [expr {$column + 40}]
      fail "$path: line $index has '[string range $reduced_line $first $last]' where the kit less the removed sections has '[string range $expected_line $first $last]'"
      return
    }
  }
}

# Tell whether a unit names a removed layer, by the kit's numbering for rules
proc names_removed {splitter unit} {
  global removed_metals layer_pattern
  lassign $unit kind text label
  if {$splitter eq "renumbered_rules_units"} {
    foreach level [regexp -all -inline {\d+} $label] {
      if {$level in $removed_metals} {
        return 1
      }
    }
    return 0
  }
  return [regexp $layer_pattern $text]
}

# Compare the file lists
puts "check_stack: $reduced_dir against $kit_dir"
if {![file isdirectory $reduced_dir]} {
  fail "no reduced platform at $reduced_dir"
  exit 1
}
set kit_files [list_files $kit_dir]
if {[llength $kit_files] == 0} {
  fail "no files found in $kit_dir"
}
set reduced_files [list_files $reduced_dir]
foreach path $kit_files {
  if {$path ni $reduced_files} {
    fail "$path is missing"
  }
}
foreach path $reduced_files {
  if {$path ni $kit_files} {
    fail "$path is not in the kit"
  }
}

# Compare every other file byte for byte
set reduced_paths {
  lef/asap7_tech_1x_201209.lef lef_units
  rcx_patterns.rules renumbered_rules_units
  KLayout/asap7.lyt line_units
  setRC.tcl line_units
  openRoad/make_tracks.tcl line_units
}
set identical 0
foreach path $kit_files {
  if {[dict exists $reduced_paths $path] || $path ni $reduced_files} {
    continue
  }
  set kit_path [file join $kit_dir $path]
  set copy_path [file join $reduced_dir $path]
  if {[file type $kit_path] eq "link"} {
    if {[file type $copy_path] ne "link" || [file readlink $kit_path] ne [file readlink $copy_path]} {
      fail "$path: link differs from the kit"
    } else {
      incr identical
    }
  } elseif {[read_bytes $kit_path] ne [read_bytes $copy_path]} {
    fail "$path differs from the kit"
  } else {
    incr identical
  }
}
puts "check_stack: [llength $kit_files] files, $identical identical to the kit"

foreach {path splitter} $reduced_paths {
  set original [read_bytes [file join $kit_dir $path]]
  set reduced [read_bytes [file join $reduced_dir $path]]

  # Rebuild the file from the kit without the sections that name a removed layer
  set problems_before $problems
  set expected {}
  set removed_definitions {}
  set dropped 0
  foreach unit [$splitter $original] {
    lassign $unit kind text label
    if {$kind eq "section" && [names_removed $splitter $unit]} {
      incr dropped
      if {[regexp {^LAYER (\S+)$} $label -> layer]} {
        lappend removed_definitions $layer
      }
    } else {
      append expected $text
    }
  }
  if {$expected ne $reduced} {
    fail "$path: differs from the kit by more than the removed sections"
    first_difference $path $expected $reduced
  }

  # Check that no removed layer is left
  if {$splitter ne "renumbered_rules_units" && [regexp -line "^.*$layer_pattern.*$" $reduced line]} {
    regexp -indices $layer_pattern $line found
    set first [expr {max(0, [lindex $found 0] - 30)}]
    fail "$path: still names a removed layer in '[string trim [string range $line $first [expr {[lindex $found 1] + 30}]]]'"
  }

  # Check that exactly the removed layers lost their definitions
  if {$splitter eq "lef_units" && [lsort $removed_definitions] ne [lsort $removed_layers]} {
    fail "$path: removes layers [lsort $removed_definitions], expected [lsort $removed_layers]"
  }
  if {$dropped == 0} {
    fail "$path: names no removed layer in the kit"
  }
  if {$problems == $problems_before} {
    puts "check_stack: $path matches the kit less $dropped sections that name [join $removed_layers {, }]"
  }
}

# Check that Pad stays, one routing level above M7
set lef [read_bytes [file join $reduced_dir lef/asap7_tech_1x_201209.lef]]
if {![regexp -line {^LAYER Pad\s*$} $lef]} {
  fail "lef/asap7_tech_1x_201209.lef: LAYER Pad is missing"
}
regexp -line {^LayerCount\s+(\d+)} [read_bytes [file join $kit_dir rcx_patterns.rules]] -> kit_count
set rules [read_bytes [file join $reduced_dir rcx_patterns.rules]]
set expected_count [expr {$kit_count - [llength $removed_metals]}]
if {![regexp -line {^LayerCount\s+(\d+)} $rules -> count] || $count != $expected_count} {
  fail "rcx_patterns.rules: LayerCount [expr {[info exists count] ? $count : {missing}}], expected $expected_count with Pad at level $expected_count"
}
if {![regexp -line "^Metal $expected_count " $rules]} {
  fail "rcx_patterns.rules: no rules for Pad at level $expected_count"
}

if {$problems > 0} {
  puts "check_stack: FAIL ($problems problems)"
  exit 1
}
puts "check_stack: PASS"
