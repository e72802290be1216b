# Power of the idle and full-load windows

# Read the typical corner, the layout and its parasitics
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_128x64.lib
read_db $::env(IDLE_DB)
set ::clock_tree_built 1
source $::env(IDLE_SDC)
read_spef $::env(IDLE_SPEF)

# Find the standard-cell power of one window
# Macros are left out, since the limit concerns standard cells.
proc window_power {test vcd} {
  read_vcd -scope power_dump/bench/dut $vcd
  set report_file [file rootname $vcd].power.rpt
  report_power -digits 6 > $report_file
  set stream [open $report_file]
  set report [read $stream]
  close $stream
  set total ""
  set macro 0.0
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
      set total $sum
    }
    if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
      set macro $sum
    }
  }
  if {$total eq ""} {
    error "no total in the power report of $test"
  }
  set annotated [activity_share]
  puts [format "POWER %s cells %.6f mW annotated %.1f%%" $test [expr {($total - $macro) * 1e3}] $annotated]
}

# Find the share of pins whose activity came from the VCD
proc activity_share {} {
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[get_property $pin activity] ne "" && [lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
  return [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
}

window_power bursts $::env(IDLE_VCD)
window_power workload $::env(LOAD_VCD)
