# Sign-off of the late change

include = ["signoff/dbf_stitcher.limits.toml", "signoff/dbf_stitcher.bumps.toml", "signoff/dbf_stitcher.common.toml"]
design = "build/late/src/design.json"

[files]
synth = "build/late/synth/synth.v"
def = "build/late/final.def"
gds = "build/late/final.gds"

# The change is made on the frozen layout
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the late change is an ECO that keeps the frozen outline and pins"

# At most 3% of the frozen layout's 114,709 placed cells may move
[[goal]]
figure = "cells_moved"
max = 3441
