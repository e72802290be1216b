# Routing of the power recovery's changes

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/13_eco.odb
source [file join [file dirname [info script]] backend_settings.tcl]
set block [ord::get_db_block]

# Compare two masters' outlines and pin shapes
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Apply the change list
global_route -start_incremental
set stream [open $results/recover_changes.tsv]
set lines [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set reshaped {}
foreach line $lines {
  lassign [split $line \t] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "Recover: $name is not a $before in 13_eco.odb"
  }
  replace_cell $name $after
  if {[pin_shapes [[ord::get_db] findMaster $before]] ne [pin_shapes [[ord::get_db] findMaster $after]]} {
    lappend reshaped $inst
  }
}
puts "Recover: [llength $lines] cells changed, [llength $reshaped] with new pin shapes"

# List the nets on new pin shapes
# A swap between flavours keeps the layout, so only these nets are
# routed again.
set cleared [dict create]
foreach inst $reshaped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $cleared [$net getName]]} {
      dict set cleared [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set stream [open $results/recover_nets.txt w]
puts $stream [join [lsort [dict keys $cleared]] \n]
close $stream
puts "Recover: [dict size $cleared] nets to route again"

# Route the cleared nets globally
global_route -end_incremental -congestion_report_file $reports/congestion_recover.rpt
if {[file exists $reports/congestion_recover.rpt] && [file size $reports/congestion_recover.rpt] > 0} {
  error "Recover: global routing left overflow, see $reports/congestion_recover.rpt"
}

# Fill the gaps that the smaller cells left
# Only the plain fillers go in, since they carry no shape but the rails.
# They go in ahead of the routing, as in the detail route stage.
set fill_masters {}
foreach flavour {L R SL} {
  foreach kind {FILLERxp5 FILLER} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix RECOVER_FILLER_ $fill_masters
global_connect
check_placement -verbose

# Route the cleared nets in detail, keeping every other wire
# Every other net keeps the extraction that the recovery timed. On release
# 1.2's rebuilt layout (run release12_r4), routing every signal net again
# cost up to 26.7 ps of setup against the prediction. The routed result is
# written to recover_routed.odb and extracted to recover_after.spef.
source [file join [file dirname [info script]] scan_enable_wires.tcl]
puts "Recover: [clear_scan_enable_wires $block] scan-enable nets to route again"
source [file join [file dirname [info script]] route_changed.tcl]
route_cleared_nets Recover $results/recover_unrouted.odb $results/recover_routed.odb $results/recover_after.spef
