# Timing repair after placement

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/5_stitch.odb
source [file join [file dirname [info script]] libraries.tcl]

# Read the flow constraints with ideal clocks
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep new cells to the platform's choice
# Scan flops stay as the scan stage left them (LVT), and clock gates come
# only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Estimate wires from the placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The scan enable now reaches every flop, and the chain links add a load to
# most flop outputs.
repair_design

# Repair setup at SS
repair_timing -setup

# Repair slew again
# Timing repair resizes the drivers of the scan enable trees, and on the
# first full netlist it left one enable net of 68 pins over the slew limit.
repair_design

# Report the repair
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/6_repair.odb
