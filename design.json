{
  "top": "earwig_vpf",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_pq_tables_pkg.sv",
    "rtl/vpf_sync.sv",
    "rtl/vpf_clock_gate.sv",
    "rtl/vpf_sram_128x64.sv",
    "rtl/vpf_rrb.sv",
    "rtl/vpf_detile.sv",
    "rtl/vpf_chroma_up.sv",
    "rtl/vpf_csc.sv",
    "rtl/vpf_pq_eotf.sv",
    "rtl/vpf_curve_lookup.sv",
    "rtl/vpf_gain.sv",
    "rtl/vpf_pq_oetf.sv",
    "rtl/vpf_histogram.sv",
    "rtl/vpf_pipe.sv",
    "rtl/vpf_axi_read.sv",
    "rtl/vpf_fetch.sv",
    "rtl/vpf_curve_gen.sv",
    "rtl/vpf_frame_ctrl.sv",
    "rtl/vpf_regs.sv",
    "rtl/vpf_cfg_cdc.sv",
    "rtl/earwig_vpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "earwig_vpf_tb",
    "files": ["tb/vpf_tb_fabric.sv", "tb/vpf_tb_axi_checker.sv", "tb/earwig_vpf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=histogram",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=split",
      "+test=scene_cut",
      "+test=late_curve",
      "+test=drain_matrix",
      "+test=underrun",
      "+test=commit_timing",
      "+test=enable_midframe",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpf_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/earwig_vpf_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Tone mapping in video conference systems"]}
}
