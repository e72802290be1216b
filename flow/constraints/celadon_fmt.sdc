# Celadon-FMT flow constraints

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both clocks reach every register through u_clock_mux, whose select follows
# scan_en, and scan_en changes only while the clocks are stopped. No path
# runs from one clock to the other.
set_clock_groups -name root_mux -logically_exclusive -group clk -group scan_clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scale the SRAM arcs to the corners
# The macros have only a typical view. Their delays take the kit flop's
# clock-to-output ratios (1.44 at SS and 0.75 at FF against TT) with the
# 5% variation on top, at every corner, so every figure that rests on them
# is an estimate. Setup and hold checks stay as the library gives them.
set_timing_derate -early -cell_delay 0.71 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.51 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.71 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.51 [get_lib_cells */fakeram7_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[*]}]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_outside [at_mean_arrival scan_clk]

# Input stream from the adjacent reference writers
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 380 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream to the output DMA
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 470 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset and scan ports
# scan_en gets no delay against clk. It is low in every functional cycle and
# changes only while the clocks are stopped, so its paths to the scan enables
# are timed against scan_clk below, as the shift mode times them.
set control_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max 470 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Every port again against scan_clk, as the tester drives it in shift
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 2000 -add_delay $data_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $data_inputs
set_output_delay {*}$scan_outside -max 2000 -add_delay [all_outputs]
set_output_delay {*}$scan_outside -min 0 -add_delay [all_outputs]
