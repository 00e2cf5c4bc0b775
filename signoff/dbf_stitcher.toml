# Sign-off of the stitcher

include = ["signoff/dbf_stitcher.limits.toml", "signoff/dbf_stitcher.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous to clk and enters the three-flop reset synchronizer"

# Power from the workload run's steady window
[power]
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
