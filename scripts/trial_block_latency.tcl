# One corner a session, so that each reads its own parasitics.
set corner $::env(LATENCY_CORNER)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(BLOCK_NETLIST)
link_design sultana_mdu
read_spef $::env(BLOCK_SPEF)

# The top's clock leaves reach the block pin with about the tree's leaf slew.
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition 0.08 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_group {name pins} {
  set times [lmap pin $pins { pin_arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "LATENCY %s %s: %d registers, %.3f to %.3f ns, mean %.3f ns" $::corner $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# GROUPS
# Port registers are the first registers behind an input and the last ones ahead of an output.
set registers [all_registers -edge_triggered -clock_pins]
set registers [lmap pin $registers { if {[get_property [$pin instance] is_macro]} continue; set pin }]
report_group all $registers
foreach group {{north_in {cur_data* cur_valid prv_data* prv_valid bgi_data* bgi_valid bgo_ready}} \
    {cmd_in {cmd_data* cmd_valid}} {dec_ready dec_ready}} {
  lassign $group name ports
  set ends [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  report_group ${name}_to [clock_pins [get_cells $ends -filter "is_sequential == 1"]]
}
foreach group {{north_ready {cur_ready prv_ready bgi_ready}} {north_out {bgo_data* bgo_valid}} {cmd_ready cmd_ready} \
    {dec_out {dec_data* dec_valid}}} {
  lassign $group name ports
  set starts [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  report_group ${name}_from [clock_pins [get_cells $starts -filter "is_sequential == 1"]]
}
