source flow/common.tcl
source flow/settings.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit]
detailed_route -output_drc $out/$stage.drc.rpt {*}$route_options

# LIMITS ON THE ROUTED WIRES
# Slew and capacitance are repaired again on the extracted wires, and the changed nets routed again, because the
# estimates before routing read some long Metal5 nets around the banks over a quarter short. repair_design needs
# estimates in place, so the extraction is read over those of the placement.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.routed.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/$stage.routed.spef
}
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out/$stage.drc.rpt {*}$route_options
check_antennas

run_hook detail_route
save_stage
