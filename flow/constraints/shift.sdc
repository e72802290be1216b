# Celadon-FMT scan shift mode

# Clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the root mux select at scan_clk. scan_en itself stays free, because
# an ICG whose test enable is held at 1 passes no clock edge in OpenSTA and
# would leave every shift path behind a gate untimed.
set_case_analysis 1 [get_pins u_clock_mux/u_select_inv/A]
set_case_analysis 1 [get_pins u_clock_mux/u_mux/B2]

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
set_load 10 [all_outputs]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port from and to the tester, the stopped functional clock included
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*] clk}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
