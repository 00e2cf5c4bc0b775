tests/cases/checks/reset_x/dbf_stitcher.sv
