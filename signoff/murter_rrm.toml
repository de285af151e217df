include = "signoff/murter_rrm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/murter_rrm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/murter_rrm/base/6_final.odb"
gds = "build/flow/results/asap7/murter_rrm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/murter_rrm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/murter_rrm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Sample ring, reference stores and energy banks
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Drift records: the kit ships only an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[power]
mode = "func"

# Scan ports stand in the RTL with outputs tied low until scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# Clock-gate cell model for simulation of the RTL
[sim]
models = ["sim/ICGx2_ASAP7_75t_L.v"]
