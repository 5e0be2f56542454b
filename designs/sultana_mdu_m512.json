{
  "top": "sultana_mdu",
  "files": [
    "rtl/m512/mdu_pkg.sv",
    "rtl/m512/mdu_bg_update.sv",
    "rtl/mdu_classifier.sv",
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_command.sv",
    "rtl/m512/mdu_diff_array.sv",
    "rtl/mdu_diff_lane.sv",
    "rtl/m512/mdu_ingest.sv",
    "rtl/mdu_neighbor_store.sv",
    "rtl/m512/mdu_picture_buffer.sv",
    "rtl/mdu_quadtree.sv",
    "rtl/mdu_reset_sync.sv",
    "rtl/m512/mdu_sram_512x64.sv",
    "rtl/mdu_sram_512x16.sv",
    "rtl/m512/sultana_mdu.sv"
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
      "tb/sultana_mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_headers +seed=1",
      "+test=bgo_stalls +seed=2",
      "+test=bgi_ahead",
      "+test=bottom_row",
      "+test=reset",
      "+test=clock_stop",
      "+test=dec_stalls +seed=3",
      "+test=registers +seed=4",
      "+test=scenes +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sultana_mdu.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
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
