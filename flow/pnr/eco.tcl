# Timing ECO on the routed database

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $results/12_detail_route.odb
set block [ord::get_db_block]

# Pass the database on as it is
# It is written before any extraction, which drops the router's patches.
write_db $results/13_eco.odb

# Read the flow constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Time the routed wires
# The cuts get the platform's resistance, as in the final stage. This
# extraction gave sign-off's slack to 0.1 ps on route_r2.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rcx

# Extract and report both corners
proc time_layout {spef label} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  puts "ECO: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
}
time_layout $results/eco_before.spef before

# Stop when nothing misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts [format "ECO: setup %.1f ps and hold %.1f ps need no change" $setup_slack $hold_slack]
  exit
}

# Remove the buffer behind a late input port
# The port buffer from the placement stage costs about 30 ps at SS. Where a
# path from the port misses, the port drives the buffer's loads directly.
# Hold buffers on a port are left alone.
set removed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match *clk $name] || [catch {get_property $port slack_max} slack] || $slack eq "" || $slack >= 0.0} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] == 1 && [string match input* [[lindex $loads 0] getName]]
      && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    lappend removed [[lindex $loads 0] getName]
    puts [format "ECO: %s misses by %.1f ps, its buffer %s goes" $name [expr {-$slack}] [[lindex $loads 0] getName]]
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}

# Repair what still misses
remove_fillers
repair_timing -setup -setup_margin 2 -skip_pin_swap
set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 2
unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
detailed_placement
check_placement -verbose

# Route every signal net again
# An incremental detailed route on this database met over a million
# markers in its first pass. Removing all signal wires and routing from
# fresh global routes takes about as long as the first detailed route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "ECO: global routing left overflow, see $reports/congestion_eco.rpt"
}

# Fill the rows again before routing in detail
set fill_masters {}
foreach flavour {L R SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
set antenna_violations [check_antennas -report_file $reports/antenna_eco.rpt]
if {$antenna_violations > 0} {
  error "ECO: $antenna_violations antenna violations"
}

write_db $results/13_eco.odb
time_layout $results/eco_after.spef after
