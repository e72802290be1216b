# Detailed routing

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $results/11_fill.odb

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Check antennas on the routed wires
set antenna_violations [check_antennas -report_file $reports/antenna_detail.rpt]
if {$antenna_violations > 0} {
  error "Route: $antenna_violations antenna violations after detailed routing"
}
if {![design_is_routed]} {
  error "Route: nets are left unrouted"
}

write_db $results/12_detail_route.odb
