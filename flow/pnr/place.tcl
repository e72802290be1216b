# Celadon-FMT global placement

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/3_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]

# Read the flow constraints with ideal clocks
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep new cells to the platform's choice
# Scan flops stay as the scan stage left them (LVT), and clock gates come
# only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Route on M2 to M7 only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer the ports
buffer_ports -inputs -outputs

# Place the cells
# At 47% utilization the cells fill about 30% of the free rows. A target
# density of 0.60 keeps each pipeline stage beside the next and leaves 40%
# of every bin to the routing of the 512-bit buses.
global_placement -timing_driven -routability_driven -density 0.60

# Report the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/4_place.odb
