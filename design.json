{
  "top": "dbf_stitcher",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/ingress.sv",
    "rtl/config_table.sv",
    "rtl/pass_register.sv",
    "rtl/boundary_tracker.sv",
    "rtl/strip_store.sv",
    "rtl/param_queue.sv",
    "rtl/beta_table.sv",
    "rtl/tc_table.sv",
    "rtl/chroma_qp_table.sv",
    "rtl/edge_params.sv",
    "rtl/luma_decision.sv",
    "rtl/luma_filter.sv",
    "rtl/chroma_filter.sv",
    "rtl/filter_engine.sv",
    "rtl/transpose_half.sv",
    "rtl/transpose_buffer.sv",
    "rtl/crossing_control.sv",
    "rtl/writeback_queue.sv",
    "rtl/packer.sv",
    "rtl/writeback_path.sv",
    "rtl/dbf_stitcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_stitcher_tb",
    "files": [
      "model/hevc_deblock_pkg.sv",
      "model/stitch_model.sv",
      "tb/dbf_stitcher_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=whole_picture+vertical_windows",
      "+test=latency+horizontal_windows",
      "+test=ready_drops",
      "+test=two_pictures+third_picture",
      "+test=refused",
      "+test=corner_order",
      "+test=qp_offsets+bypass+span_order",
      "+test=reset+returning_owner+skipped_picture",
      "+test=slices_tiles+wide_picture+tile_record_order+split_band",
      "+test=last_beat_hold+format_errors+event_order+stray_pictures+stray_before_flood",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/stitch_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}