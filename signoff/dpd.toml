# Sign-off configuration of the dpd block
include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dpd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "scan_shift"
sdc = ["constraints/dpd_scan_shift.sdc"]

# Gain tables
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Capture memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Correlation memory and solver store
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"
