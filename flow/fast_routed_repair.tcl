source flow/common.tcl
source flow/settings.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTION AT SIGN-OFF'S CORNERS
# Sign-off extracts the routed wires once and scales their capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one. The estimates before routing read some of this grade's paths 0.05 to 0.1 ns early, so setup and hold are
# repaired once more on the routed wires, read the same way.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.nominal.spef
set channel [open $out/$stage.nominal.spef]
set nominal [read $channel]
close $channel
if {[regexp -all -line {^\*C_UNIT 1 PF$} $nominal] != 1} {
  error "$out/$stage.nominal.spef: expected one line '*C_UNIT 1 PF'"
}
estimate_parasitics -placement
foreach {corner scale} $routed_capacitance_scales {
  set channel [open $out/$stage.$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $out/$stage.$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
set held [hold_channel_registers]
repair_timing -setup -setup_margin $routed_setup_margin
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $routed_sram_hold_extra}] $macro_clocks
repair_timing -hold -hold_margin $routed_hold_margin
set_clock_uncertainty -hold 0.05 $macro_clocks
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
detailed_placement
release_channel_registers $held
check_placement -verbose

# ROUTE
global_route -start_incremental
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_antennas
}

# TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.nominal.spef
set channel [open $out/$stage.nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} $routed_capacitance_scales {
  set channel [open $out/$stage.$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $out/$stage.$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_design_area

run_hook fast_routed_repair
save_stage
