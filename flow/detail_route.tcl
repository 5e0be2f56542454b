source flow/common.tcl
source flow/settings.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit
check_antennas

run_hook detail_route
save_stage
