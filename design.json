{
  "top": "gourdon_mlaa",
  "files": [
    "rtl/mlaa_pkg.sv",
    "rtl/mlaa_clock_gate.sv",
    "rtl/mlaa_sync.sv",
    "rtl/mlaa_reset_sync.sv",
    "rtl/mlaa_sram_64x256.sv",
    "rtl/mlaa_sram_256x64.sv",
    "rtl/mlaa_gated_sram_64x256.sv",
    "rtl/mlaa_gated_sram_256x64.sv",
    "rtl/mlaa_gated_rf_64x64.sv",
    "rtl/mlaa_classify.sv",
    "rtl/mlaa_luma.sv",
    "rtl/mlaa_edge.sv",
    "rtl/mlaa_runtable.sv",
    "rtl/mlaa_vsearch.sv",
    "rtl/mlaa_hsearch.sv",
    "rtl/mlaa_area.sv",
    "rtl/mlaa_blend.sv",
    "rtl/mlaa_linebuf.sv",
    "rtl/mlaa_edgebuf.sv",
    "rtl/mlaa_strip_settings.sv",
    "rtl/mlaa_stream_in.sv",
    "rtl/mlaa_stream_out.sv",
    "rtl/mlaa_ctrl.sv",
    "rtl/mlaa_regs.sv",
    "rtl/mlaa_cdc_bundle.sv",
    "rtl/mlaa_l2_pipe.sv",
    "rtl/gourdon_mlaa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_l2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gourdon_mlaa_tb",
    "files": ["tb/gourdon_mlaa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +then=soft_recovery",
      "+test=random +seed=2",
      "+test=core_reset +then=soft_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=framing",
      "+test=l2 +then=soft_meets",
      "+test=frame_end +then=enable_race",
      "+test=short_reset",
      "+test=edges",
      "+test=heights"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlaa_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
