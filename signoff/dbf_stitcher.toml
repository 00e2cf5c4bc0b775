# Sign-off of the stitcher

include = ["signoff/dbf_stitcher.limits.toml", "signoff/dbf_stitcher.bumps.toml", "signoff/dbf_stitcher.common.toml"]
design = "design.json"
# The timing audit of the 127,692 endpoints runs on one thread, and in the release run of
# 2026-12-22 it had not ended after the default 60 minutes (about 52 minutes in earlier runs), so
# every tool's time-out is doubled.
patience = 6

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
