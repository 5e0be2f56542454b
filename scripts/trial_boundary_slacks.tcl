source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl

# Worst setup at the slow corner and hold at the fast one, by boundary class, on a placed database with ideal
# clocks and estimated wires, or on a later one with the tree and the global route's estimates.
read_corners
read_db $::env(CHECK_DB)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {direction pins kind corner} {
  set paths [find_timing_paths -$direction $pins -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set block_pins [list \
  north_in to {cur_data* cur_valid prv_data* prv_valid bgi_data* bgi_valid bgo_ready} \
  north_out through {cur_ready prv_ready bgi_ready bgo_data* bgo_valid} \
  cmd_in to {cmd_data* cmd_valid} \
  cmd_ready through {cmd_ready} \
  dec_out through {dec_data* dec_valid} \
  dec_ready to {dec_ready}]
puts "BOUNDARY class setup_slow hold_fast"
foreach {name direction patterns} $block_pins {
  set pins [get_pins [lmap pattern $patterns { string cat $block_instance/$pattern }]]
  puts "BOUNDARY $name [worst $direction $pins max slow] [worst $direction $pins min fast]"
}
foreach {name direction ports} [list ports_in from [all_inputs -no_clocks] ports_out to [all_outputs]] {
  puts "BOUNDARY $name [worst $direction $ports max slow] [worst $direction $ports min fast]"
}
