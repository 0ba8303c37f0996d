{
  "top": "btt_top",
  "files": [
    "rtl/btt_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/pulse_detector.sv",
    "rtl/arrival_merge.sv",
    "rtl/blade_indexer.sv",
    "rtl/deflection_store.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fit_lane.sv",
    "rtl/result_unit.sv",
    "rtl/host_port.sv",
    "rtl/config_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/btt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.4516, "target_ns": 6.4516},
    {"port": "hclk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "btt_tb",
    "files": ["tb/btt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=dr_indexing",
      "+test=dr_speed +then=dr_blade_count",
      "+test=dr_stream",
      "+test=dr_opr +then=dr_window",
      "+test=dr_mbist +then=dr_count_change",
      "+test=dr_limits +then=dr_sweep_order,dr_probe_span,dr_late_arrival",
      "+test=dr_scale",
      "+test=registers",
      "+test=resets",
      "+test=tap_mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/btt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fit_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
