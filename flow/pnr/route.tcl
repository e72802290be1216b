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
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve routing resources
# At placement a flat 0.25 left M2 at 22% use, M3 at 20% and M5 at 4%,
# with no overflow. M2 and M3 carry the cell pins and short local nets, and
# the router slows down where they crowd, so they keep more headroom. M5
# has already lost a quarter of its tracks to the grid. M6 and M7 stay open
# for the 512-bit output bus.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
# Without -allow_congestion the router stops on any overflow that remains.
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
  error "Route: global routing left overflow, see $reports/congestion.rpt"
}
puts "Route: global routing has no overflow"

# Repair timing on the global routes
# Setup fell from +7 to -10 ps between the placement estimate and the
# global routes, and hold from -2 to -26 ps. Hold at FF then lost another
# 20 ps from these routes to the extracted layout, so hold is repaired
# here with a 25 ps margin. The scan enable trees came out at
# 0.38 ns of slew against the cells' 0.32 ns once extracted, so slew keeps
# a 30% margin.
estimate_parasitics -global_routing
puts "Route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 25 -max_buffer_percent 20
unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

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
# shapes that a later fill could put beside finished wires. Taps stay.
# Each flavour's fill is needed, since a gap takes the implant of its
# neighbours.
set fill_masters {}
foreach flavour {L R SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $results/11_fill.odb
