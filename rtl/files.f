rtl/dbf_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/ingress.sv
rtl/config_table.sv
rtl/pass_register.sv
rtl/boundary_tracker.sv
rtl/strip_store.sv
rtl/param_queue.sv
rtl/beta_table.sv
rtl/tc_table.sv
rtl/chroma_qp_table.sv
rtl/edge_params.sv
rtl/luma_decision.sv
rtl/luma_filter.sv
rtl/chroma_filter.sv
rtl/filter_engine.sv
rtl/transpose_half.sv
rtl/transpose_buffer.sv
rtl/crossing_control.sv
rtl/writeback_queue.sv
rtl/packer.sv
rtl/writeback_path.sv
rtl/dbf_stitcher.sv
