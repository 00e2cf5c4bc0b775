# Sign-off of the stitcher

include = ["signoff/dbf_stitcher.limits.toml", "signoff/dbf_stitcher.bumps.toml", "signoff/dbf_stitcher.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
