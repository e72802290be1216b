#!/usr/bin/env tclsh
# Scan shift through every chain

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

# Read the arguments
set netlist [file join $root build pnr final.v]
set work_dir /tmp/celadon_fmt_scan_shift
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments argument]
  switch -glob -- $argument {
    -work {
      set arguments [lassign $arguments work_dir]
      set work_dir [file normalize $work_dir]
    }
    -* {
      fail "unknown option $argument (usage: run_scan_shift.tcl ?-work DIR? ?NETLIST?)"
    }
    default {
      set netlist [file normalize $argument]
    }
  }
}

# Check the tools and inputs
foreach tool {yosys iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![file readable $netlist]} {
  fail "no netlist at $netlist"
}
file mkdir $work_dir
set start_time [clock seconds]

# Read the netlist and count the chains
puts "scan shift: reading $netlist"
set stream [open $netlist]
set text [read $stream]
close $stream
if {[regexp {(?:^|\n)\s*assign\s} $text]} {
  fail "the netlist has assign statements, which the trace does not follow"
}
set modules [regexp -all {(?:^|\n)\s*module\s} $text]
if {$modules != 1} {
  fail "the netlist has $modules modules, expected one flat module"
}
if {![regexp {input\s+\[(\d+):(\d+)\]\s+scan_in\s*;} $text -> high low]} {
  fail "the netlist has no scan_in bus"
}
set chain_count 16
set found_chains [expr {abs($high - $low) + 1}]
if {$found_chains != $chain_count} {
  fail "scan_in has $found_chains bits, expected $chain_count chains"
}

# Index the instances and nets
array set master {}
array set pins {}
array set connections {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> cell inst body]} {
    continue
  }
  if {$cell in {module input output inout wire}} {
    continue
  }
  set master($inst) $cell
  set pins($inst) {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$net eq "" || [string match "\{*" $net]} {
      continue
    }
    dict set pins($inst) $pin $net
    lappend connections($net) $inst $pin
  }
}
set scan_flops {}
set other_state {}
foreach inst [array names master] {
  if {[string match SDFH* $master($inst)]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master($inst)]} {
    lappend other_state $inst
  }
}
puts "scan shift: [array size master] instances, [llength $scan_flops] scan flops"

# Find the scan inputs that a net reaches through buffers and inverters
proc follow {net inverted} {
  set targets {}
  if {[regexp {^scan_out\[\d+\]$} $net]} {
    lappend targets [list port $net $inverted]
  }
  if {![info exists ::connections($net)]} {
    return $targets
  }
  foreach {inst pin} $::connections($net) {
    set cell $::master($inst)
    if {$pin eq "SI" && [string match SDFH* $cell]} {
      lappend targets [list flop $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $cell -> kind] && [dict exists $::pins($inst) Y]} {
      set flip [expr {$kind in {INV CKINV}}]
      lappend targets {*}[follow [dict get $::pins($inst) Y] [expr {$inverted ^ $flip}]]
    }
  }
  return $targets
}

# Find what drives a net, looking back through buffers and inverters
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "scan_en"} {
      return [list scan_en $inverted]
    }
    set driver ""
    set driver_pin ""
    if {[info exists ::connections($net)]} {
      foreach {inst pin} $::connections($net) {
        if {$pin in {Y L H QN Q GCLK CON SN}} {
          set driver $inst
          set driver_pin $pin
          break
        }
      }
    }
    if {$driver eq "" || $driver_pin ne "Y" || ![regexp {^(BUF|HB|INV|CKINV)} $::master($driver) -> kind]} {
      if {$driver eq ""} {
        return [list "net $net with no driver" $inverted]
      }
      return [list "$::master($driver) $driver" $inverted]
    }
    set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
    set net [dict get $::pins($driver) A]
  }
  return [list "a path of 64 buffers" $inverted]
}

# Trace each chain from scan_in to scan_out
set problems {}
array set on_chain {}
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set place "scan_in\[$chain\]"
  set count 0
  set inverters 0
  while {1} {
    set targets [follow $net 0]
    if {[llength $targets] != 1} {
      fail "chain $chain: $place reaches [llength $targets] scan inputs, expected one"
    }
    lassign [lindex $targets 0] kind name flip
    set inverters [expr {$inverters ^ $flip}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends at $name"
      }
      break
    }
    if {[info exists on_chain($name)]} {
      fail "chain $chain: $name is reached twice"
    }
    set on_chain($name) $chain
    incr count
    if {![dict exists $pins($name) QN]} {
      fail "chain $chain: $name has no QN connection"
    }
    set net [dict get $pins($name) QN]
    set place $name
  }
  set invert [expr {($count + $inverters) % 2}]
  lappend lengths $count
  lappend inversions $invert
  puts [format "scan shift: chain %2d traced, %4d flops, output %s" $chain $count \
    [expr {$invert ? "inverted" : "not inverted"}]]
}

# Check that every flop is on a chain and the chains are balanced
set unchained [expr {[llength $scan_flops] - [array size on_chain]}]
if {$unchained > 0} {
  lappend problems "$unchained scan flops are on no chain"
}
if {[llength $other_state] > 0} {
  lappend problems "[llength $other_state] flops or latches have no scan input, first [lindex $other_state 0]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  lappend problems "chain lengths run from $shortest to $longest"
}

# Check that scan_en drives every clock gate test pin and the clock mux select
set gates 0
set selects {}
foreach inst [array names master] {
  if {[string match ICG* $master($inst)]} {
    incr gates
    lappend selects $inst SE
  }
}

# Accept either hierarchy separator that the netlist writer uses
foreach {cell pin} {u_mux B2 u_select_inv A} {
  set found ""
  foreach inst [list "\\u_clock_mux.$cell" "\\u_clock_mux/$cell"] {
    if {[info exists master($inst)]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    lappend problems "no clock mux cell u_clock_mux/$cell"
    continue
  }
  lappend selects $found $pin
}
foreach {inst pin} $selects {
  if {![dict exists $pins($inst) $pin]} {
    lappend problems "$inst/$pin is not connected"
    continue
  }
  lassign [source_of [dict get $pins($inst) $pin]] source inverted
  if {$source ne "scan_en" || $inverted} {
    lappend problems "$inst/$pin comes from [expr {$inverted ? {inverted } : {}}]$source, not scan_en"
  }
}
puts "scan shift: $gates clock gates and the clock mux checked against scan_en"

# Build the cell models
source [file join $root tests models cell_models.tcl]
set masters {}
foreach inst [array names master] {
  lappend masters $master($inst)
}
set own_models [concat [lsort [glob [file join $root tests models *.sv]]] [lsort [glob [file join $root sim *.sv]]]]
puts "scan shift: writing cell models into $work_dir"
if {[catch {write_cell_models $masters $own_models $work_dir} model_files]} {
  fail "cell models: $model_files"
}

# Compile the bench with the netlist
puts "scan shift: compiling with Icarus"
set compile_log [file join $work_dir compile.log]
if {[catch {exec iverilog -g2012 -o [file join $work_dir scan_shift.vvp] -s scan_shift_tb \
    [file join $root tests scan scan_shift_tb.sv] $netlist {*}$model_files >& $compile_log}]} {
  puts [exec tail -n 20 $compile_log]
  fail "iverilog stopped, see $compile_log"
}

# Shift the patterns
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend plusargs +length$chain=[lindex $lengths $chain] +invert$chain=[lindex $inversions $chain]
}
puts "scan shift: simulating"
set result ""
set simulation [open "|[list vvp -n [file join $work_dir scan_shift.vvp] {*}$plusargs] 2>@1"]
while {[gets $simulation line] >= 0} {
  puts $line
  if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> verdict]} {
    set result $verdict
  }
}
if {[catch {close $simulation} message]} {
  lappend problems "vvp ended with an error: $message"
}
if {$result eq ""} {
  lappend problems "the simulation gave no verdict"
} elseif {$result ne "PASS"} {
  lappend problems "the simulation found chains that do not shift"
}

# Give the verdict
puts "scan shift: [expr {[clock seconds] - $start_time}] s"
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "scan shift: $problem"
  }
  fail "$netlist has [llength $problems] of the problems above"
}
puts "SCAN SHIFT PASS: $chain_count chains of $shortest to $longest flops in $netlist"
exit 0
