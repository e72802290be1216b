# Clock skew check

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the settings
# One corner per session, for example SKEW_DB=build/be/final.odb
# SKEW_CORNER=SS SKEW_SPEF=build/be/final_SS.spef. SKEW_SPEF=estimate takes
# the wires from the placement, for flow stages. SKEW_SDC defaults to the
# functional mode and SKEW_LIMIT_PS to 80.
foreach name {SKEW_DB SKEW_CORNER SKEW_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SKEW_CORNER)
set spef $::env(SKEW_SPEF)
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "flow/constraints/func.sdc"}]
set limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT and FF"
}
foreach file [list $::env(SKEW_DB) $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$spef ne "estimate" && ![file readable $spef]} {
  fail "cannot read $spef"
}
puts "Skew: $::env(SKEW_DB) at $corner, parasitics from $spef"

# Read the corner's cells and the macros
suppress_message STA 1212
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set file $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_128x64.lib
read_db $::env(SKEW_DB)

# Read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# Read the parasitics
if {$spef eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  fail "reading $spef: $message"
}

# Time the clocks without derates
# Skew is the spread of nominal arrivals. The SDC's OCV derates would move
# every sink by a share of its own latency, which is not skew.
unset_timing_derate

# Collect the sinks
# Flop and SRAM clock pins are sinks. Clock gates sit near the root, so
# their pins are not.
set sinks {}
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
    incr flop_count
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins [$inst getName]/clk]
  }
}
set macro_count [expr {[llength $sinks] - $flop_count}]
if {$flop_count == 0 || $macro_count != 10} {
  fail "found $flop_count flop and $macro_count SRAM clock pins, expected 10 SRAMs"
}

# Find the latest clock arrival of clk at a pin
# Only the propagated clock counts. The pin's arrival property also holds
# data that reaches a gated clock through a gate's enables.
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# Measure the rising arrival at every sink
report_worst_slack -max -digits 1
set earliest ""
set latest ""
set unclocked 0
foreach pin $sinks {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {$unclocked > 0} {
  fail "$unclocked sinks have no clock arrival"
}
# Compare the shape tables with the lane flops
# The steering stage's budget takes the shape tables as clocked no later
# than every lane flop.
set lane_earliest ""
set table_latest ""
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[string match u_lanes/* $name]} {
    set arrival [clock_arrival $pin]
    if {$lane_earliest eq "" || $arrival < $lane_earliest} {
      set lane_earliest $arrival
    }
  } elseif {[string match u_front/u_shape_*/u_macro/clk $name]} {
    set arrival [clock_arrival $pin]
    puts [format "Skew: shape table %s at %.1f ps" $name $arrival]
    if {$table_latest eq "" || $arrival > $table_latest} {
      set table_latest $arrival
    }
  }
}
if {$lane_earliest eq "" || $table_latest eq ""} {
  fail "found no lane flops or no shape tables"
}
puts [format "Skew: earliest lane flop at %.1f ps" $lane_earliest]

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "Skew: %d flop and %d SRAM clock pins" $flop_count $macro_count]
puts [format "Skew: earliest %.1f ps at %s" {*}$earliest]
puts [format "Skew: latest   %.1f ps at %s" {*}$latest]
if {$skew > $limit} {
  fail [format "skew %.1f ps at %s exceeds %.0f ps" $skew $corner $limit]
}
if {$table_latest > $lane_earliest} {
  fail [format "a shape table is clocked %.1f ps after the earliest lane flop at %s" \
    [expr {$table_latest - $lane_earliest}] $corner]
}
puts [format "PASS: skew %.1f ps at %s, limit %.0f ps, shape tables %.1f ps ahead of the lanes" \
  $skew $corner $limit [expr {$lane_earliest - $table_latest}]]
exit 0
