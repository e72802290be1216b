include = "signoff/celadon_fmt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/celadon_fmt.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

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
