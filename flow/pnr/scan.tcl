# Scan flop replacement

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/1_floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Check the scan flop pins in Liberty
# SDFHx<n> has CLK, D, SE, SI and QN only, and QN is the inverse of D while
# SE is low, exactly as on DFFHQNx<n>.
foreach drive {1 2 3 4} {
  set cell SDFHx${drive}_ASAP7_75t_L
  foreach {pin direction} {CLK input D input SE input SI input QN output} {
    set lib_pin [get_lib_pins -quiet */$cell/$pin]
    if {[llength $lib_pin] == 0 || [get_property [lindex $lib_pin 0] direction] ne $direction} {
      error "Scan: $cell has no $direction pin $pin in Liberty"
    }
  }
  if {[llength [get_lib_pins -quiet */$cell/Q]] != 0} {
    error "Scan: $cell has a Q pin, the swap assumes QN only"
  }
}

# Swap every DFFHQN for its LVT scan twin
# OpenROAD's scan_replace fails on this platform, and swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name. SE and
# SI stay open until the stitch stage.
set swapped 0
set added_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> drive]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
  incr added_area [expr {[$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Scan: replaced %d flops, %.1f um2 added" $swapped [expr {double($added_area) / $dbu / $dbu}]]

# Refuse flops and latches without a scan twin
# DFFHQx4 (Q only) must stay out of synthesis, and the design has no
# asynchronous reset, negative-edge flop or latch.
set leftover {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend leftover "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $leftover] > 0} {
  error "Scan: [llength $leftover] sequential cells have no scan twin, first [lindex $leftover 0]"
}

write_db $results/2_scan.odb
