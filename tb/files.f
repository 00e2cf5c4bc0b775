model/hevc_deblock_pkg.sv
model/stitch_model.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/dbf_stitcher_tb.sv
