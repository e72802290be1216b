# Detailed routing of the nets without wires, in a session of its own
# Started by route_cleared_nets (route_changed.tcl). It reads ROUTE_IN,
# clears the wires of the nets named in ROUTE_CLEAR (one a line; every
# signal net when ROUTE_CLEAR_ALL is 1), routes in detail every net that
# has no wires, and writes ROUTE_OUT only when every net is routed with no
# routing or antenna violation. With ROUTE_SPEF set, it then extracts the
# routed wires into that file.

set_thread_count $::env(THREADS)
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]

# Clear the named nets' wires
set cleared 0
if {[info exists ::env(ROUTE_CLEAR_ALL)] && $::env(ROUTE_CLEAR_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
} else {
  set stream [open $::env(ROUTE_CLEAR)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Route: no net $name in $::env(ROUTE_IN)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Route: $cleared more wires cleared, $unrouted signal nets to route"

# Route signals on M2 to M7 and the clock on M4 to M7, as the detail
# route stage does
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $::env(ROUTE_DRC)
detailed_route \
  -output_drc $::env(ROUTE_DRC) \
  -drc_report_iter_step 10 \
  -verbose 1

# Check the routing
if {![design_is_routed]} {
  error "Route: nets are left unrouted"
}
if {![file exists $::env(ROUTE_DRC)]} {
  error "Route: the router wrote no DRC report"
}
set stream [open $::env(ROUTE_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  error "Route: $violations routing violations, see $::env(ROUTE_DRC)"
}
set antenna_report [file rootname $::env(ROUTE_DRC)]_antenna.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
  error "Route: $antenna_violations antenna violations, see $antenna_report"
}
write_db $::env(ROUTE_OUT)

# Extract the routed wires
# Extraction changes the wires in memory, so it follows write_db.
if {[info exists ::env(ROUTE_SPEF)] && $::env(ROUTE_SPEF) ne ""} {
  source [file join [file dirname [info script]] corner_session.tcl]
  extract_to $::env(ROUTE_SPEF)
}
