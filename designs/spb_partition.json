{
  "top": "spb_partition",
  "files": [
    "rtl/spb_partition.v",
    "rtl/spb_part_*.v",
    "rtl/spb_sram_2p.v",
    "rtl/spb_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.3167, "target_ns": 8.3167}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chamoli_spb_tb",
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
      "rtl/spb_clock_mux.v",
      "rtl/spb_reset_sync.v",
      "tb/chamoli_spb_tb.v"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spb_partition/config.mk",
    "sdc": ["constraints/spb_partition.func.sdc"]
  },
  "goal": {"figure": "bench_points_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
