# Route the nets whose wires were cleared, keeping every other wire
# Sourced by the timing ECO and the power recovery's routing step. The
# caller has cleared the changed nets' wires and routed them globally; the
# session's database is written to unrouted_db, and each attempt routes it
# in a session of its own (route_nets.tcl), which writes routed_db (and,
# when spef is given, the extraction of its wires) only when the routing
# is clean.
#
# Routed around the kept wires, the router can stop in pin access on a pin
# of a net that no change touched ([ERROR DRT-1231] Pin ... does not have
# access point), as on release 1.2's rebuilt layout (u_merger/luma[149]/SE).
# The next attempt also clears that pin's net, and every signal net of its
# cell once the pin is named a second time. A session is used for each
# attempt, since the router's state after a stop is not reused, and the
# stopped session's log, complete once it has ended, names the pins.
# After four attempts, or a stop that names no new pin, every signal net
# is routed again, as the detail route stage does.

proc route_cleared_nets {tag unrouted_db routed_db {spef ""}} {
  set results $::env(RESULTS_DIR)
  set block [ord::get_db_block]
  set script [file join $::route_changed_dir route_nets.tcl]
  file delete $routed_db
  write_db $unrouted_db
  set name [string tolower $tag]
  set clear_file $results/${name}_route_clear.txt
  set cleared {}
  set named {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set all [expr {$attempt == 5}]
    set stream [open $clear_file w]
    puts $stream [join $cleared \n]
    close $stream
    set log $results/${name}_route_$attempt.log
    file delete $log
    puts [format "%s: routing attempt %d, %s" $tag $attempt \
            [expr {$all ? "every signal net" : "[llength $cleared] more nets cleared"}]]
    set failed [catch {
      exec env ROUTE_IN=$unrouted_db ROUTE_OUT=$routed_db ROUTE_CLEAR=$clear_file ROUTE_CLEAR_ALL=$all \
        ROUTE_DRC=$results/reports/${name}_route_drc.rpt ROUTE_SPEF=$spef \
        openroad -no_init -exit -threads $::env(THREADS) -log $log $script >@ stdout 2>@ stderr
    } message]
    if {!$failed && [file exists $routed_db]} {
      puts [format "%s: routed in attempt %d" $tag $attempt]
      return $attempt
    }
    if {$all} {
      error "$tag: routing every signal net failed: $message, see $log"
    }
    if {![file exists $log]} {
      error "$tag: routing attempt $attempt wrote no log: $message"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set new 0
    foreach pin [lsort -unique $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$tag: no cell for pin $pin named by the router"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set nets [list $net]
      if {$pin in $named || $net eq "NULL" || [$net getWire] eq "NULL"} {
        set nets {}
        foreach iterm [$inst getITerms] {
          lappend nets [$iterm getNet]
        }
      }
      lappend named $pin
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $cleared} {
          lappend cleared [$net getName]
          incr new
          puts [format "%s: pin %s has no access point, net %s cleared" $tag $pin [$net getName]]
        }
      }
    }
    if {$new == 0} {
      puts [format "%s: attempt %d stopped (%s) and named no new pin" $tag $attempt $message]
      set attempt 4
    }
  }
}
set ::route_changed_dir [file dirname [info script]]
