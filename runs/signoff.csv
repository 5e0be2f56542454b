name,figure,value
sultana_mdu,bench_ctu_cycles,258
sultana_mdu,bench_lanes,16
sultana_mdu,bench_latency_cycles,95
sultana_mdu,cell_area_um2,765626
sultana_mdu,core_area_um2,3.82837e+06
sultana_mdu,ctu_cycles_over_plan,2
sultana_mdu,die_area_um2,3.91947e+06
sultana_mdu,excepted_endpoints,0
sultana_mdu,exceptions,3
sultana_mdu,hold_slack_ns,0.032094
sultana_mdu,period_ns,8.333
sultana_mdu,power_mw,131.031
sultana_mdu,setup_slack_ns,1.15277
sultana_mdu,synth_cells,29974
sultana_mdu,timed_endpoints,53240
sultana_mdu,wire_length_um,3.15569e+06
sultana_mdu_compact,bench_ctu_cycles,258
sultana_mdu_compact,bench_lanes,16
sultana_mdu_compact,bench_latency_cycles,95
sultana_mdu_compact,cell_area_um2,803044
sultana_mdu_compact,core_area_um2,2.6585e+06
sultana_mdu_compact,core_aspect,2.0001
sultana_mdu_compact,ctu_cycles_over_plan,2
sultana_mdu_compact,die_area_um2,2.73449e+06
sultana_mdu_compact,excepted_endpoints,0
sultana_mdu_compact,exceptions,3
sultana_mdu_compact,hold_slack_ns,0.051903
sultana_mdu_compact,period_ns,8.333
sultana_mdu_compact,power_mw,131.671
sultana_mdu_compact,setup_slack_ns,1.16722
sultana_mdu_compact,synth_cells,29974
sultana_mdu_compact,timed_endpoints,53705
sultana_mdu_compact,wire_length_um,3.02336e+06
sultana_mdu_compact_eco,bench_ctu_cycles,258
sultana_mdu_compact_eco,bench_lanes,16
sultana_mdu_compact_eco,bench_latency_cycles,95
sultana_mdu_compact_eco,cell_area_um2,803044
sultana_mdu_compact_eco,core_area_um2,2.6585e+06
sultana_mdu_compact_eco,core_aspect,2.0001
sultana_mdu_compact_eco,ctu_cycles_over_plan,2
sultana_mdu_compact_eco,die_area_um2,2.73449e+06
sultana_mdu_compact_eco,excepted_endpoints,0
sultana_mdu_compact_eco,exceptions,3
sultana_mdu_compact_eco,hold_slack_ns,0.050329
sultana_mdu_compact_eco,period_ns,8.333
sultana_mdu_compact_eco,power_mw,131.744
sultana_mdu_compact_eco,setup_slack_ns,-4.90078
sultana_mdu_compact_eco,synth_cells,32717
sultana_mdu_compact_eco,timed_endpoints,53753
sultana_mdu_compact_eco,wire_length_um,3.151e+06
sultana_mdu_eco,bench_ctu_cycles,258
sultana_mdu_eco,bench_lanes,16
sultana_mdu_eco,bench_latency_cycles,95
sultana_mdu_eco,cell_area_um2,770108
sultana_mdu_eco,core_area_um2,3.82837e+06
sultana_mdu_eco,ctu_cycles_over_plan,2
sultana_mdu_eco,die_area_um2,3.91947e+06
sultana_mdu_eco,excepted_endpoints,0
sultana_mdu_eco,exceptions,3
sultana_mdu_eco,hold_slack_ns,0.045808
sultana_mdu_eco,period_ns,8.333
sultana_mdu_eco,power_mw,131.228
sultana_mdu_eco,setup_slack_ns,0.153138
sultana_mdu_eco,synth_cells,29999
sultana_mdu_eco,timed_endpoints,53408
sultana_mdu_eco,wire_length_um,3.22919e+06
sultana_mdu_fast,bench_ctu_cycles,258
sultana_mdu_fast,bench_lanes,16
sultana_mdu_fast,bench_latency_cycles,95
sultana_mdu_fast,cell_area_um2,784117
sultana_mdu_fast,core_area_um2,3.82837e+06
sultana_mdu_fast,ctu_cycles_over_plan,2
sultana_mdu_fast,die_area_um2,3.91947e+06
sultana_mdu_fast,excepted_endpoints,0
sultana_mdu_fast,exceptions,3
sultana_mdu_fast,hold_slack_ns,0.124125
sultana_mdu_fast,period_ns,6.667
sultana_mdu_fast,power_mw,164.913
sultana_mdu_fast,setup_slack_ns,0.153253
sultana_mdu_fast,synth_cells,30048
sultana_mdu_fast,timed_endpoints,53240
sultana_mdu_fast,wire_length_um,3.32073e+06
sultana_mdu_lp,bench_ctu_cycles,258
sultana_mdu_lp,bench_lanes,16
sultana_mdu_lp,bench_latency_cycles,95
sultana_mdu_lp,cell_area_um2,713631
sultana_mdu_lp,core_area_um2,3.82837e+06
sultana_mdu_lp,ctu_cycles_over_plan,2
sultana_mdu_lp,die_area_um2,3.91947e+06
sultana_mdu_lp,excepted_endpoints,0
sultana_mdu_lp,exceptions,3
sultana_mdu_lp,hold_slack_ns,0.077282
sultana_mdu_lp,period_ns,8.333
sultana_mdu_lp,power_mw,39.9126
sultana_mdu_lp,setup_slack_ns,1.01005
sultana_mdu_lp,synth_cells,22616
sultana_mdu_lp,timed_endpoints,53445
sultana_mdu_lp,wire_length_um,3.06551e+06
sultana_mdu_m512,bench_ctu_cycles,513
sultana_mdu_m512,bench_lanes,8
sultana_mdu_m512,bench_latency_cycles,97
sultana_mdu_m512,cell_area_um2,695594
sultana_mdu_m512,core_area_um2,3.24559e+06
sultana_mdu_m512,core_aspect,2.00009
sultana_mdu_m512,ctu_cycles_over_plan,1
sultana_mdu_m512,die_area_um2,3.32951e+06
sultana_mdu_m512,excepted_endpoints,0
sultana_mdu_m512,exceptions,3
sultana_mdu_m512,hold_slack_ns,0.046631
sultana_mdu_m512,period_ns,8.333
sultana_mdu_m512,power_mw,90.2296
sultana_mdu_m512,setup_slack_ns,0.437829
sultana_mdu_m512,synth_cells,26422
sultana_mdu_m512,timed_endpoints,50245
sultana_mdu_m512,wire_length_um,2.41156e+06
sultana_mdu_trial,bench_ctu_cycles,258
sultana_mdu_trial,bench_lanes,16
sultana_mdu_trial,bench_latency_cycles,97
sultana_mdu_trial,cell_area_um2,125010
sultana_mdu_trial,core_area_um2,7.57405e+06
sultana_mdu_trial,die_area_um2,7.69287e+06
sultana_mdu_trial,excepted_endpoints,0
sultana_mdu_trial,exceptions,3
sultana_mdu_trial,hold_slack_ns,0.153166
sultana_mdu_trial,period_ns,8.333
sultana_mdu_trial,power_mw,142.599
sultana_mdu_trial,setup_slack_ns,0.787974
sultana_mdu_trial,synth_cells,4637
sultana_mdu_trial,timed_endpoints,9556
sultana_mdu_trial,wire_length_um,374835
