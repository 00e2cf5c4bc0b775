# Settings shared by the frozen design and the late change

# Time-outs
# The timing audit of the 127,692 endpoints runs on one thread, and in the release run of
# 2026-12-22 it had not ended after the default 60 minutes (about 52 minutes in earlier runs), so
# every tool's time-out is doubled.
patience = 6

# Zero bits of the write-back word
[[allow]]
what = "constant_output"
names = [
  "wb_data[240]", "wb_data[241]", "wb_data[242]", "wb_data[243]", "wb_data[244]", "wb_data[245]", "wb_data[246]", "wb_data[247]",
  "wb_data[248]", "wb_data[249]", "wb_data[250]", "wb_data[251]", "wb_data[252]", "wb_data[253]", "wb_data[254]", "wb_data[255]",
]
reason = "wb_data bits 255 to 240 are specified as 0: a beat carries 24 samples of 10 bits"

# Functional ports in scan shift
# The specification gives their budgets for the functional mode only. The shift mode keeps the same
# budgets, so that these ports stay synchronous inputs and outputs there and are timed, not cut.
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "done_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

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
