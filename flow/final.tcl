source flow/common.tcl
source flow/settings.tcl

open_corner_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# TIMING
# Parasitics from the kit's extraction rules, one set for both corners; sign-off extracts its own.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$stage.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook final
save_stage
