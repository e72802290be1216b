# Celadon-FMT output formatter: sign-off limits of the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells of the whole block
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis (the SRAM abstracts carry no power data)
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_128x64 = 1.0

# Functional clock, also the at-speed capture clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Input stream from the adjacent reference writers
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Output stream to the output DMA across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Reset, scan and clock ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift, from the tester at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Lanes in the sizing range
[[goal]]
figure = "bench_lanes"
min = 24
max = 32

# Sustained input rate, lanes/32 blocks per cycle
[[goal]]
figure = "block_rate_per_lane_share"
value = "bench_blocks_per_kcycle * 32 / bench_lanes"
min = 999.0

# Strip turnaround with the output DMA not stalling
[[goal]]
figure = "bench_turnaround_max_cycles"
max = 14

# Outline fixed at RTL freeze: 3:2 die at 47% utilization, 245.376 x 163.620 um
[[goal]]
figure = "die_area_um2"
min = 40148.0
max = 40149.0
