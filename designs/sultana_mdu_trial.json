{
  "top": "sultana_mdu_trial",
  "files": [
    "rtl/mdu_pkg.sv",
    "rtl/mdu_bg_update.sv",
    "rtl/mdu_classifier.sv",
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_command.sv",
    "rtl/mdu_diff_array.sv",
    "rtl/mdu_diff_lane.sv",
    "rtl/mdu_ingest.sv",
    "rtl/mdu_neighbor_store.sv",
    "rtl/mdu_picture_buffer.sv",
    "rtl/mdu_quadtree.sv",
    "rtl/mdu_reset_sync.sv",
    "rtl/mdu_sram_256x64.sv",
    "rtl/mdu_sram_512x16.sv",
    "rtl/sultana_mdu.sv",
    "rtl/trial/trial_stage.sv",
    "rtl/trial/sultana_mdu_trial.sv"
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
    "top": "sultana_mdu_trial_tb",
    "files": [
      "tb/trial/sultana_mdu_trial_tb.sv"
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
    "sultana_mdu",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trial_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
