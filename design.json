{
  "top": "fdu",
  "files": [
    "rtl/fdu_sync.sv",
    "rtl/fdu_reset_sync.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_sram_1p_512x32.sv",
    "rtl/fdu_sram_1p_512x64.sv",
    "rtl/fdu_sram_2p_256x32.sv",
    "rtl/fdu_phase_table.sv",
    "rtl/fdu_parser.sv",
    "rtl/fdu_corner_turn.sv",
    "rtl/fdu_advance.sv",
    "rtl/fdu_delay_rotator.sv",
    "rtl/fdu_weight_store.sv",
    "rtl/fdu_lane.sv",
    "rtl/fdu_fringe_rotator.sv",
    "rtl/fdu_out_fifo.sv",
    "rtl/fdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "out_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdu_tb",
    "files": [
      "tb/fdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=flow",
      "+test=errors",
      "+test=sync",
      "+test=core_reset",
      "+test=out_reset",
      "+test=both_reset",
      "+test=core_reset +seed=2",
      "+test=out_reset +seed=3",
      "+test=both_reset +seed=4 +then=reply_order",
      "+test=weights +seed=5 +then=stall_weights"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
