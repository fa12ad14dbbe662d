include = "signoff/dpd_adapter.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dpd_adapter.v"
def = "build/flow/final/dpd_adapter.def"
gds = "build/flow/final/dpd_adapter.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en low"

# POWER
[power]
workload = "test=workload"
