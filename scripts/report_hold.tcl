# Hold repair report

# Check the inputs
foreach name {PLATFORM_DIR HOLD_DB HOLD_SPEF_SS HOLD_SPEF_FF HOLD_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "Hold: $name is not set or cannot be read"
  }
}
set mode [file rootname [file tail $::env(HOLD_SDC)]]
puts "Hold: $::env(HOLD_DB) in $mode mode"

# Read the design at both corners
suppress_message STA 1212
source [file join [file dirname [info script]] .. flow pnr corners.tcl]
read_db $::env(HOLD_DB)

# Find the hold buffers
# repair_timing names each hold buffer hold<N>, prefixed by the module of
# the net it buffers.
set hold_pins {}
set masters {}
set buffer_count 0
foreach cell [get_cells -hierarchical *hold*] {
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      dict set hold_pins $pin $cell
    }
    dict incr masters [get_property $cell ref_name]
    incr buffer_count
  }
}
if {$buffer_count == 0} {
  error "Hold: $::env(HOLD_DB) has no hold buffers (no instance named hold<N>)"
}
puts "Hold: $buffer_count hold buffers, [join [lmap {master count} $masters {list $count $master}] {, }]"

# Read the parasitics
read_spef -corner SS $::env(HOLD_SPEF_SS)
read_spef -corner FF $::env(HOLD_SPEF_FF)

# Read the constraints with the tree built
# The SDC places its port delays at the mean clock arrival, which it
# measures, so the parasitics must be read first.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Follow the timing graph one step
proc next_pins {pin direction} {
  set vertex [lindex [$pin vertices] 0]
  set pins {}
  set edges [expr {$direction eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {wire combinational} && !($direction eq "out" && [sta::is_clock [$edge to_pin]])} {
      lappend pins [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}] $edge
    }
  }
  $edges finish
  return $pins
}

# Group the buffers into chains
# A chain starts at a hold buffer that no other hold buffer drives, and it
# can branch.
set parents {}
dict for {pin cell} $hold_pins {
  if {[$pin is_load]} {
    foreach {driver edge} [next_pins $pin in] {
      if {[dict exists $hold_pins $driver]} {
        dict set parents $cell [dict get $hold_pins $driver]
      }
    }
  }
}
set depths {}
set roots {}
foreach cell [lsort -unique [dict values $hold_pins]] {
  set depth 1
  for {set parent $cell} {[dict exists $parents $parent]} {set parent [dict get $parents $parent]} {
    incr depth
  }
  dict set roots $parent 1
  dict set depths $cell $depth
}
puts "Hold: [dict size $roots] chains, the longest of [tcl::mathfunc::max {*}[dict values $depths]] buffers"

# Collect the endpoints behind a pin
# A pin with no forward arc ends the trace, which stops at register,
# macro and port pins. The trace never enters the clock network, where
# the root mux would lead it to every clock pin.
set reached {}
proc endpoints {pin} {
  if {[dict exists $::reached $pin]} {
    return [dict get $::reached $pin]
  }
  set next [next_pins $pin out]
  set found [expr {[llength $next] ? {} : [dict create $pin 1]}]
  foreach {load edge} $next {
    set found [dict merge $found [endpoints $load]]
  }
  dict set ::reached $pin $found
  return $found
}

# Sort an endpoint into its class
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "functional"}]
  }
  set master [[[$pin instance] cell] name]
  set port [$pin port_name]
  if {$master in {fakeram_256x128 fakeram7_128x64}} {
    return sram
  }
  if {[string match SDFH* $master] && $port eq "SI"} {
    return scan
  }
  if {([string match SDFH* $master] && $port eq "D") || ([string match ICG* $master] && $port eq "ENA")} {
    return functional
  }
  return other
}

# Trace every hold buffer to its endpoints
set classes {}
set buffer_classes {}
dict for {pin cell} $hold_pins {
  if {[$pin is_load]} {
    continue
  }
  set kinds {}
  dict for {endpoint unused} [endpoints $pin] {
    if {![dict exists $classes $endpoint]} {
      dict set classes $endpoint [endpoint_class $endpoint]
    }
    dict set kinds [dict get $classes $endpoint] 1
  }
  if {![dict size $kinds]} {
    error "Hold: [get_full_name $cell] reaches no endpoint"
  }
  dict set buffer_classes $cell [lsort [dict keys $kinds]]
}

# Measure the delay that the hold buffers add
# An endpoint's figure is the largest sum of hold buffer cell delays and
# their output nets on any one path into it. Each arc takes its faster
# edge at the corner's early delay calculation, without the SDC derates.
# arc_delays lists the early and then the late delay of each corner.
set corner_index {}
foreach corner {SS FF} {
  lappend corner_index [expr {2 * [lsearch -exact [sta::scenes] $corner]}]
}
set inserted {}
proc inserted_delay {pin} {
  if {![dict exists $::reached $pin]} {
    return {0 0}
  }
  if {[dict exists $::inserted $pin]} {
    return [dict get $::inserted $pin]
  }
  set worst {0 0}
  foreach {from edge} [next_pins $pin in] {
    set delays [inserted_delay $from]
    if {[dict exists $::hold_pins $from]} {
      set delays [lmap delay $delays index $::corner_index {
        set fastest [lmap arc [$edge timing_arcs] {lindex [$edge arc_delays $arc] $index}]
        expr {$delay + [sta::time_sta_ui [tcl::mathfunc::min {*}$fastest]]}
      }]
    }
    set worst [lmap old $worst new $delays {expr {max($old, $new)}}]
  }
  dict set ::inserted $pin $worst
  return $worst
}

# Find the worst hold slack of a pin at one corner
# A path that meets no hold check carries an infinite slack.
proc corner_slack {pin corner} {
  set worst ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [$path slack] < 1e-6} {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    $paths finish
  }
  return $worst
}

# Sum up by class
set names {sram "SRAM inputs" scan "scan shift" functional "functional" other "other" all "all"}
foreach class [dict keys $names] {
  dict set table $class [dict create endpoints 0 buffers 0 shared 0 SS 0.0 FF 0.0 untimed 0 slack {0 0 0 0}]
}
dict for {endpoint class} $classes {
  lassign [inserted_delay $endpoint] delay_ss delay_ff
  set slack_ff [corner_slack $endpoint FF]
  foreach key [list $class all] {
    dict with table $key {
      incr endpoints
      set SS [expr {$SS + $delay_ss}]
      set FF [expr {$FF + $delay_ff}]
      if {$slack_ff eq ""} {
        incr untimed
      } else {
        set bin [expr {($slack_ff >= 10) + ($slack_ff >= 25) + ($slack_ff >= 50)}]
        lset slack $bin [expr {[lindex $slack $bin] + 1}]
      }
    }
  }
  if {$class eq "other"} {
    dict incr others "[[[$endpoint instance] cell] name]/[$endpoint port_name]"
  }
}

# Count the buffers by the class they serve
# A buffer ahead of a fork can serve several classes. It is counted as
# shared in each of them, and once in the total.
dict for {cell kinds} $buffer_classes {
  if {[llength $kinds] == 1} {
    dict with table $kinds {incr buffers}
    dict with table all {incr buffers}
  } else {
    foreach class [linsert $kinds end all] {
      dict with table $class {incr shared}
    }
    dict incr combinations [join [lmap class $kinds {dict get $names $class}] " and "]
  }
}

# Print the inserted delay
set line "HOLD: %-12s %9s %8s %8s %9s %9s %9s %9s"
puts [format $line class endpoints buffers shared "FF ns" "FF ps/ep" "SS ns" "SS ps/ep"]
dict for {class label} $names {
  dict with table $class {
    set count [expr {max($endpoints, 1)}]
    puts [format $line $label $endpoints $buffers $shared [format %.1f [expr {$FF / 1000}]] \
      [format %.1f [expr {$FF / $count}]] [format %.1f [expr {$SS / 1000}]] [format %.1f [expr {$SS / $count}]]]
  }
}
if {[info exists combinations]} {
  dict for {kinds count} $combinations {
    puts "Hold: $count shared buffers serve $kinds endpoints"
  }
}
if {[info exists others]} {
  dict for {pin count} $others {
    puts "Hold: other endpoints at $pin: $count"
  }
}

# Print the slack of the repaired endpoints
set line "HOLD: %-12s %9s %8s %8s %8s %8s"
puts [format $line "FF $mode" "<10 ps" "10-25" "25-50" ">=50" untimed]
dict for {class label} $names {
  dict with table $class {
    puts [format $line $label {*}$slack $untimed]
  }
}
