# CLOCK
# 120 MHz. The 150 MHz speed grade's constraints set clock_period and static_budget (30% of its period, the reset and
# test ports' budget) and then read this file.
if {![info exists clock_period]} { set clock_period 8.333 }
if {![info exists static_budget]} { set static_budget 2.5 }
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Held low in functional use.
set_case_analysis 0 [get_ports test_mode]
# Held low too, but for the flow, which leaves scan_en free so that placement and repair also see the scan paths.
if {![info exists ::flow_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The block's timing views leave the clock port undriven, as its driver's delay would count into every arc.
if {[info exists ::views_clock_undriven]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# MACRO PINS
# The SRAMs' read data may drive 64 fF, as their datasheet says. One Liberty copy of the bank gives 6.4e-14 pF there,
# a slip of units, so the limit is stated here too.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH STREAMS
set north_inputs [get_ports {cur_data[*] cur_valid prv_data[*] prv_valid bgi_data[*] bgi_valid bgo_ready}]
set north_outputs [get_ports {cur_ready prv_ready bgi_ready bgo_data[*] bgo_valid}]
set_input_delay {*}$outside -max 3.3 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.3 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# COMMAND STREAM
set_input_delay {*}$outside -max 4.2 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max 4.2 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# DECISION RECORDS
set_input_delay {*}$outside -max 4.5 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$outside -max 4.5 [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_data[*] dec_valid}]

# RESET AND TEST
set south_static [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $static_budget $south_static
set_input_delay {*}$outside -min 0.0 $south_static
set_output_delay {*}$outside -max $static_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
