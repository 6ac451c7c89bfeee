{
  "top": "cup_top",
  "files": [
    "build/revb/rtl/cup_pkg.sv",
    "build/revb/rtl/cup_sync.sv",
    "build/revb/rtl/cup_reset_sync.sv",
    "build/revb/rtl/cup_clock_gate.sv",
    "build/revb/rtl/cup_sram_2p.sv",
    "build/revb/rtl/cup_regs.sv",
    "build/revb/rtl/cup_fabric_pipe.sv",
    "build/revb/rtl/cup_stream_in.sv",
    "build/revb/rtl/cup_skid.sv",
    "build/revb/rtl/cup_vinterp.sv",
    "build/revb/rtl/cup_detect.sv",
    "build/revb/rtl/cup_blend.sv",
    "build/revb/rtl/cup_mcfetch.sv",
    "build/revb/rtl/cup_linestore.sv",
    "build/revb/rtl/cup_field_ctrl.sv",
    "build/revb/rtl/cup_release.sv",
    "build/revb/rtl/cup_top.sv"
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
    "files": ["build/revb/tb/cup_model_pkg.sv", "build/revb/tb/cup_tb.sv"],
    "inc": ["build/revb/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=format420", "+test=combed", "+test=stalls", "+test=reach", "+test=format_switch", "+test=registers", "+test=reset_video", "+test=reset_other", "+test=reset_min", "+test=malformed", "+test=seeded +seed=11"]
  },
  "spec": "build/revb/doc/plan.rst",
  "model": "build/revb/tb/cup_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cup_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
