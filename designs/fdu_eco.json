{
  "top": "fdu",
  "files": [
    "build/eco/rtl/fdu_sync.sv",
    "build/eco/rtl/fdu_reset_sync.sv",
    "build/eco/rtl/fdu_clock_gate.sv",
    "build/eco/rtl/fdu_sram_1p_512x32.sv",
    "build/eco/rtl/fdu_sram_1p_512x64.sv",
    "build/eco/rtl/fdu_sram_2p_256x32.sv",
    "build/eco/rtl/fdu_phase_table.sv",
    "build/eco/rtl/fdu_parser.sv",
    "build/eco/rtl/fdu_corner_turn.sv",
    "build/eco/rtl/fdu_advance.sv",
    "build/eco/rtl/fdu_delay_rotator.sv",
    "build/eco/rtl/fdu_weight_store.sv",
    "build/eco/rtl/fdu_lane.sv",
    "build/eco/rtl/fdu_fringe_rotator.sv",
    "build/eco/rtl/fdu_out_fifo.sv",
    "build/eco/rtl/fdu.sv"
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
      "build/eco/tb/fdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases",
      "tests/cases/eco"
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
  "model": "build/eco/model/fdu_model.py",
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
