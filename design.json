{
  "top": "chamoli_spb",
  "files": [
    "rtl/chamoli_spb.v",
    "rtl/spb_top_input.v",
    "rtl/spb_top_config.v",
    "rtl/spb_top_timer.v",
    "rtl/spb_top_filter.v",
    "rtl/spb_top_clock.v",
    "rtl/spb_top_dedupe.v",
    "rtl/spb_top_merge.v",
    "rtl/spb_top_status.v",
    "rtl/spb_clock_gate.v",
    "rtl/spb_clock_mux.v",
    "rtl/spb_reset_sync.v",
    "rtl/spb_partition.v",
    "rtl/spb_part_*.v",
    "rtl/spb_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chamoli_spb_tb",
    "files": ["tb/chamoli_spb_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=pairing",
      "+test=gating",
      "+test=capacity",
      "+test=flush",
      "+test=reset",
      "+test=edges",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spb_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "spb_partition"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chamoli_spb/config.mk",
    "sdc": ["constraints/chamoli_spb.func.sdc"]
  },
  "goal": {"figure": "bench_points_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
