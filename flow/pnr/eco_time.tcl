# Timing of the routed database for the ECO

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $results/12_detail_route.odb

# Read the flow constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Give the cuts their resistance
# The cuts get the platform's resistance, as in the final stage. This
# extraction gave sign-off's slack to 0.1 ps on route_r2.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
# Extraction changes the wires in memory (the router's patches are lost),
# so the ECO itself reads this SPEF in a session of its own and never
# extracts.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_before.spef

# Report both corners
foreach corner {SS FF} {
  read_spef -corner $corner $results/eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
