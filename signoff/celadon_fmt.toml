include = ["signoff/celadon_fmt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
build = "build"
platform = "build/platform/asap7_7m"

[files]
synth = "$build/synth/celadon_fmt.v"
odb = "$build/be/final.odb"
gds = "$build/be/final.gds"

# Shape tables: the platform ships only an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Seven-metal platform, made at build time from the installed kit
[platform]
lef = ["$platform/lef/asap7_tech_1x_201209.lef",
       "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx = "$platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$platform/rcx_patterns.rules"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "strip boundaries follow from the block count, so the input stream's TLAST is not used"

# Outline fixed at RTL freeze: a 3:2 die at 47% utilization
[[goal]]
figure = "die_width_um"
min = 245.37
max = 245.38

[[goal]]
figure = "die_height_um"
min = 163.61
max = 163.63
