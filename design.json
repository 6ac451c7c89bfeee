{
  "top": "cup_top",
  "files": [
    "rtl/cup_pkg.sv",
    "rtl/cup_sync.sv",
    "rtl/cup_reset_sync.sv",
    "rtl/cup_clock_gate.sv",
    "rtl/cup_sram_2p.sv",
    "rtl/cup_regs.sv",
    "rtl/cup_fabric_pipe.sv",
    "rtl/cup_stream_in.sv",
    "rtl/cup_skid.sv",
    "rtl/cup_vinterp.sv",
    "rtl/cup_detect.sv",
    "rtl/cup_blend.sv",
    "rtl/cup_mcfetch.sv",
    "rtl/cup_linestore.sv",
    "rtl/cup_field_ctrl.sv",
    "rtl/cup_release.sv",
    "rtl/cup_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_video", "period_ns": 9.8765, "target_ns": 9.8765},
    {"port": "clk_fab", "period_ns": 7.5187, "target_ns": 7.5187},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_video_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cup_tb",
    "files": ["tb/cup_model_pkg.sv", "tb/cup_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=format420", "+test=combed", "+test=stalls", "+test=reach", "+test=format_switch", "+test=registers", "+test=reset_video", "+test=reset_other", "+test=reset_min", "+test=malformed", "+test=seeded +seed=11"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cup_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cup_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
