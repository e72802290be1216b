# Detailed placement and placed timing

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $results/6_repair.odb
source [file join [file dirname [info script]] libraries.tcl]

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supply grid reaches every cell
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/7_dplace.odb

# Read the flow constraints with ideal clocks
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the placed timing at SS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
report_checks -path_delay max -format end -group_path_count 100 > $reports/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max -digits 1 > $reports/placed_summary.rpt
report_wns -digits 1 >> $reports/placed_summary.rpt
report_tns -digits 1 >> $reports/placed_summary.rpt
report_design_area
set stream [open $reports/placed_summary.rpt]
puts -nonewline [read $stream]
close $stream

# Estimate congestion by global routing
# The guides are not kept, since the clock tree changes every net near a sink.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion -congestion_report_file $reports/placed_congestion.rpt

# Draw the placed layout
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/celadon_fmt_placed.png
