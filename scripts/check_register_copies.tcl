# Register copies in the synthesized netlist

if {$argc != 1} {
  puts "usage: tclsh check_register_copies.tcl NETLIST"
  exit 1
}
set netlist_path [lindex $argv 0]

# Copies that the RTL makes on purpose
# Each row: module, instances, then each register with its flop count in
# one instance. A merged copy leaves fewer flops of that name.
set copy_groups {
  fmt_reset_tree 1 {reset_root 1 reset_branch 2 reset_leaf 7 quiet_hold 1}
  fmt_lane_quarter 4 {wide_index_held 1 subset_e0_held 30 subset_difference_held 33 subset_step_held 48}
}

if {![file readable $netlist_path]} {
  puts "FAIL: cannot read $netlist_path"
  exit 1
}
set stream [open $netlist_path]
set netlist [read $stream]
close $stream
puts "Register copies: $netlist_path"

# Split the netlist into modules
set modules [dict create]
foreach {match name body} [regexp -all -inline -line -- {^module (\S+) \(.*?\);\n((?:(?!^endmodule).*\n)*)^endmodule} $netlist] {
  dict set modules [string trimleft $name \\] $body
}
if {[dict size $modules] == 0} {
  puts "FAIL: no module found in $netlist_path"
  exit 1
}

# Count the flops of each register in each instance of a module
set problems 0
foreach {module instances registers} $copy_groups {
  set found 0
  dict for {name body} $modules {
    if {$name ne $module && ![string match "$module\$*" $name]} {
      continue
    }
    incr found
    set counts [dict create]
    foreach {match register} [regexp -all -inline -line {^\s*(?:DFF|SDF)\S+ \\?([A-Za-z_][A-Za-z0-9_]*)(?:\[\d+\])?\$\S*\s*\($} $body] {
      dict incr counts $register
    }
    set expected_total 0
    set total 0
    foreach {register expected} $registers {
      set count [expr {[dict exists $counts $register] ? [dict get $counts $register] : 0}]
      incr expected_total $expected
      incr total $count
      if {$count != $expected} {
        puts "FAIL: $name has $count flops of $register, expected $expected"
        incr problems
      }
    }
    puts [format "Register copies: %-60s %4d of %4d flops" $name $total $expected_total]
  }
  if {$found != $instances} {
    puts "FAIL: $found instances of $module, expected $instances"
    incr problems
  }
}

if {$problems > 0} {
  puts "FAIL: $problems register groups lost copies in synthesis"
  exit 1
}
puts "PASS: every register copy is kept"
