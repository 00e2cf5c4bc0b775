# Sign-off of the late change

include = ["signoff/dbf_stitcher.limits.toml", "signoff/dbf_stitcher.bumps.toml", "signoff/dbf_stitcher.common.toml"]
design = "build/late/src/design.json"
# The timing audit of the 127,692 endpoints runs on one thread, and in the release run of
# 2026-12-22 it had not ended after the default 60 minutes (about 52 minutes in earlier runs), so
# every tool's time-out is doubled.
patience = 6

[files]
synth = "build/late/synth/synth.v"
def = "build/late/final.def"
gds = "build/late/final.gds"

# The change is made on the frozen layout
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the late change is an ECO that keeps the frozen outline and pins"

# At most 3% of the frozen layout's 112,924 placed cells may move
[[goal]]
figure = "cells_moved"
max = 3387
