{
  "top": "godetia_cgp",
  "files": [
    "rtl/cgp_sync.sv",
    "rtl/cgp_reset_sync.sv",
    "rtl/cgp_clock_gate.sv",
    "rtl/cgp_clock_mux.sv",
    "rtl/cgp_sram_256x32.sv",
    "rtl/cgp_sram_512x32.sv",
    "rtl/cgp_input.sv",
    "rtl/cgp_edge.sv",
    "rtl/cgp_ray.sv",
    "rtl/cgp_channel.sv",
    "rtl/cgp_matcher_list.sv",
    "rtl/cgp_matcher_ratio.sv",
    "rtl/cgp_matcher_triangulate.sv",
    "rtl/cgp_matcher.sv",
    "rtl/cgp_tracker_feed.sv",
    "rtl/cgp_tracker_search.sv",
    "rtl/cgp_tracker.sv",
    "rtl/cgp_output.sv",
    "rtl/cgp_regs.sv",
    "rtl/cgp_phase.sv",
    "rtl/godetia_cgp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_cam", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cam_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "godetia_cgp_tb",
    "files": ["tb/godetia_cgp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crossing +seed=2",
      "+test=dense +seed=3",
      "+test=backpressure +seed=4",
      "+test=fastcam +seed=5",
      "+test=stop +seed=6",
      "+test=skew +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=regs +seed=9 +verilator+rand+reset+2",
      "+test=boundary +seed=11",
      "+test=acceptance +seed=12",
      "+test=testclock +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cgp_model",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
