#!/usr/bin/env tclsh
# Four-state reset simulation

set root [file normalize [file join [file dirname [info script]] .. ..]]
set test_dir [file join $root tests]

proc fail {message} {
  puts "RESET XCHECK FAIL: $message"
  exit 1
}

# Read the arguments
# The sources come from -source, a copy of the project, so that an edited RTL
# can be checked without touching the checkout.
set source_dir $root
set netlist ""
set work_dir /tmp/celadon_fmt_reset_xcheck
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments argument value]
  switch -- $argument {
    -source {
      set source_dir [file normalize $value]
    }
    -netlist {
      set netlist [file normalize $value]
    }
    -work {
      set work_dir [file normalize $value]
    }
    default {
      fail "unknown argument $argument (usage: run_reset_xcheck.tcl ?-source DIR? ?-netlist FILE? ?-work DIR?)"
    }
  }
}

# Check the tools and inputs
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {[catch {package require json}]} {
  fail "the Tcl json package is not installed"
}
set design_file [file join $source_dir design.json]
if {![file readable $design_file]} {
  fail "no design.json in $source_dir"
}
file mkdir $work_dir
set start_time [clock milliseconds]

# Collect the sources and the models
set own_models [lsort [glob [file join $test_dir models *.sv]]]
set macro_models [lsort [glob -nocomplain [file join $source_dir sim *.sv]]]
if {[llength $macro_models] == 0} {
  fail "no macro models in [file join $source_dir sim]"
}
if {$netlist eq ""} {
  set stream [open $design_file]
  set design [json::json2dict [read $stream]]
  close $stream
  set sources {}
  foreach file [dict get $design files] {
    lappend sources [file join $source_dir $file]
  }
  set sources [concat $sources $macro_models $own_models]
  puts "reset x-check: RTL of $design_file, [llength $sources] files"
} else {
  if {![file readable $netlist]} {
    fail "no netlist at $netlist"
  }
  source [file join $test_dir models cell_models.tcl]
  set stream [open $netlist]
  set masters {}
  foreach statement [split [read $stream] ";"] {
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell]} {
      if {$cell ni {module input output inout wire}} {
        lappend masters $cell
      }
    }
  }
  close $stream
  puts "reset x-check: netlist $netlist, writing cell models into $work_dir"
  if {[catch {write_cell_models $masters [concat $own_models $macro_models] $work_dir} model_files]} {
    fail "cell models: $model_files"
  }
  set sources [concat [list $netlist] $model_files]
}
foreach file $sources {
  if {![file readable $file]} {
    fail "missing source $file"
  }
}

# Compile the bench
puts "reset x-check: compiling with Icarus"
set compile_log [file join $work_dir compile.log]
set program [file join $work_dir reset_xcheck.vvp]
if {[catch {exec iverilog -g2012 -o $program -s reset_xcheck_tb \
    [file join $test_dir reset reset_xcheck_tb.sv] {*}$sources >& $compile_log}]} {
  puts [exec tail -n 20 $compile_log]
  fail "iverilog stopped, see $compile_log"
}

# Run the minimum reset of one cycle, then a long one
set failed {}
foreach reset_cycles {1 8} {
  puts "reset x-check: run with rst_n low for $reset_cycles cycle(s)"
  set verdict ""
  set errors 0
  set simulation [open "|[list vvp -n $program +reset_cycles=$reset_cycles] 2>@1"]
  while {[gets $simulation line] >= 0} {
    regexp {^RESET XCHECK (PASS|FAIL)} $line -> verdict

    # Count failed assertions, and print only the first few
    if {[regexp {^(ERROR|FATAL)} $line]} {
      incr errors
      if {$errors > 5} {
        gets $simulation
        continue
      }
    }
    puts $line
  }
  if {[catch {close $simulation} message]} {
    puts "reset x-check: vvp ended with an error: $message"
    set verdict ""
  }
  if {$errors > 0} {
    puts "reset x-check: $errors assertions failed in the RTL"
  }
  if {$verdict ne "PASS" || $errors > 0} {
    lappend failed $reset_cycles
  }
}

# Give the verdict
puts [format "reset x-check: %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {[llength $failed] > 0} {
  fail "reset of [join $failed { and }] cycles"
}
puts "RESET XCHECK PASS: no unknown control output after a reset of 1 or 8 cycles"
exit 0
