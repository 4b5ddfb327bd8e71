include = "signoff/dtlb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dtlb.v"
def = "build/flow/final/dtlb.def"
gds = "build/flow/final/dtlb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dtlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtlb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
