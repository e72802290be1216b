# Timing ECO on the routed database

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $results/12_detail_route.odb
set block [ord::get_db_block]

# Pass the database on as it is
# A repair below writes it again.
write_db $results/13_eco.odb

# Read the flow constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] backend_settings.tcl]

# Time the routed wires from their extraction
foreach corner {SS FF} {
  read_spef -corner $corner $results/eco_before.spef
}
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Stop when nothing misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts [format "ECO: setup %.1f ps and hold %.1f ps need no change" $setup_slack $hold_slack]
  exit
}
puts [format "ECO: setup %.1f ps and hold %.1f ps, repairing" $setup_slack $hold_slack]

# Note each cell's master and each net's pin count
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [$net getITermCount]
}

# Repair on the extracted wires
# The placed cells are locked, so that legalization moves only the new
# and resized ones.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup -setup_margin 2 -skip_pin_swap
repair_hold 2
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Find the nets whose pins changed
# A resized cell has new pin shapes, and a new or removed cell changes
# its nets' pins. A swap between flavours (L, R, SL) keeps the cell's
# layout and needs no new wires.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  if {![dict exists $masters $name] || [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] ne $footprint} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [$net getITermCount])} {
    dict set changed_nets $name $net
  }
}
puts "ECO: [dict size $changed_nets] nets changed"

# Keep the wires when only flavours changed
if {[dict size $changed_nets] == 0} {
  fill_rows
  write_db $results/13_eco.odb
  puts "ECO: flavour swaps only, the wires are kept"
  exit
}

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "ECO: global routing left overflow, see $reports/congestion_eco.rpt"
}
fill_rows

# Route every signal net again in detail, on the kept guides
# Routed around the old wires, the router stopped on a pin without an
# access point (DRT-1231) on a net that the repair had not touched, in
# two trials on run full_r1's database (run eco_r1). With every signal
# wire cleared it routes as the detail route stage does.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: $cleared signal wires cleared"
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
set antenna_violations [check_antennas -report_file $reports/antenna_eco.rpt]
if {$antenna_violations > 0} {
  error "ECO: $antenna_violations antenna violations"
}

write_db $results/13_eco.odb
