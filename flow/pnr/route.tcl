# Global routing and fill

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $results/9_cts_repair.odb

# Read the flow constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] backend_settings.tcl]
reserve_routing

# Route globally
# Without -allow_congestion the router stops on any overflow that remains.
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
  error "Route: global routing left overflow, see $reports/congestion.rpt"
}
puts "Route: global routing has no overflow"

# Repair timing on the global routes
# Hold is repaired with a 10 ps margin, the hold lost between these routes
# and sign-off in run full_r1 (15.3 ps after this repair, 5.4 ps at FF in
# sign-off). What is left is repaired on the routed database. The scan
# enable trees came out at 0.38 ns of slew against the cells' 0.32 ns once
# extracted, so slew keeps a 30% margin.
estimate_parasitics -global_routing
puts "Route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 10

# Route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
if {[file exists $reports/congestion_repair.rpt] && [file size $reports/congestion_repair.rpt] > 0} {
  error "Route: rerouting after repair left overflow, see $reports/congestion_repair.rpt"
}
estimate_parasitics -global_routing
puts "Route: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check antennas
# ASAP7's technology LEF states no antenna rules, so nothing should show.
set antenna_violations [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_violations > 0} {
  error "Route: $antenna_violations antenna violations after global routing"
}

write_db $results/10_global_route.odb

# Fill every row
# Fill goes in before detailed routing, because the decap cells carry M1
# shapes that a later fill could put beside finished wires.
fill_rows

write_db $results/11_fill.odb
