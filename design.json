{
  "top": "mrm_top",
  "files": [
    "rtl/mrm_pkg.sv",
    "rtl/mrm_sram.sv",
    "rtl/mrm_clock_gate.sv",
    "rtl/mrm_sync.sv",
    "rtl/mrm_reset_sync.sv",
    "rtl/lane_ingest.sv",
    "rtl/lane_sched.sv",
    "rtl/lane_port.sv",
    "rtl/lane_median.sv",
    "rtl/lane_stats.sv",
    "rtl/lane_apply.sv",
    "rtl/mrm_lane.sv",
    "rtl/top_input.sv",
    "rtl/fit_solver.sv",
    "rtl/res_output.sv",
    "rtl/event_packer.sv",
    "rtl/reg_port.sv",
    "rtl/regfile.sv",
    "rtl/jtag_tap.sv",
    "rtl/bist_ctrl.sv",
    "rtl/mrm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mrm_tb",
    "files": ["tb/mrm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload", "tests/cases/events", "tests/cases/tiles", "tests/cases/tiles_dzero", "tests/cases/tiles_thresholds", "tests/cases/bypass", "tests/cases/stale", "tests/cases/crossed"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lead,idle_references,same_edge_waiting,idle_phase",
      "+test=trail,idle_pause_band,trail_past +trail=144",
      "+test=cand,idle_stall,extra_test_start,ring_rounds +seed=7",
      "+test=tiles,idle_restart,tiles_dzero,idle_references_ahead,same_edge_band_apart",
      "+test=reset_core,idle_reset",
      "+test=reset_reg,idle_register,reset_tap",
      "+test=bist,idle_bist",
      "+test=bist_rules,idle_disable,skipped_reference,start_queue_full",
      "+test=reset_access,bist_window",
      "+test=rearm_underrun,cut_frame_late,rearm_pairing,cut_lead_pairing,same_edge_pairing,band_starts_lead,band_starts_trail",
      "+test=disable_trail,disable_bubble,lead_pairing,held_start_late,unpaired_reference_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrm_model/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "mrm_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mrm_top_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
