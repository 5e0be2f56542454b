{
  "top": "sultana_mdu",
  "files": [
    "build/eco/src/rtl/mdu_pkg.sv",
    "build/eco/src/rtl/mdu_bg_update.sv",
    "build/eco/src/rtl/mdu_classifier.sv",
    "build/eco/src/rtl/mdu_clock_gate.sv",
    "build/eco/src/rtl/mdu_command.sv",
    "build/eco/src/rtl/mdu_diff_array.sv",
    "build/eco/src/rtl/mdu_diff_lane.sv",
    "build/eco/src/rtl/mdu_ingest.sv",
    "build/eco/src/rtl/mdu_neighbor_store.sv",
    "build/eco/src/rtl/mdu_picture_buffer.sv",
    "build/eco/src/rtl/mdu_quadtree.sv",
    "build/eco/src/rtl/mdu_reset_sync.sv",
    "build/eco/src/rtl/mdu_sram_256x64.sv",
    "build/eco/src/rtl/mdu_sram_512x16.sv",
    "build/eco/src/rtl/sultana_mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sultana_mdu_tb",
    "files": [
      "build/eco/src/tb/sultana_mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=late_headers +seed=1 +cases=build/eco/src/tests/cases",
      "+test=bgo_stalls +seed=2 +cases=build/eco/src/tests/cases",
      "+test=bgi_ahead +cases=build/eco/src/tests/cases",
      "+test=bottom_row +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=clock_stop +cases=build/eco/src/tests/cases",
      "+test=dec_stalls +seed=3 +cases=build/eco/src/tests/cases",
      "+test=registers +seed=4 +cases=build/eco/src/tests/cases",
      "+test=scenes +seed=5 +cases=build/eco/src/tests/cases",
      "+test=eco +seed=6 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/eco.rst",
  "model": "build/eco/src/model/sultana_mdu.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
