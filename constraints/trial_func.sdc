# CLOCK
# 120 MHz, with the block's uncertainties and derates.
create_clock -name clk -period 8.333 [get_ports clk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port has 30% of the period, counted from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 2.5

# FETCH ENGINE, NORTH
set north_inputs [get_ports {cur_data[*] cur_valid prv_data[*] prv_valid bgi_data[*] bgi_valid bgo_ready}]
set north_outputs [get_ports {cur_ready prv_ready bgi_ready bgo_data[*] bgo_valid}]
set_input_delay {*}$outside -max $port_budget $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $port_budget $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# MOTION SEARCH, SOUTH
set south_inputs [get_ports {cmd_data[*] cmd_valid dec_ready}]
set south_outputs [get_ports {cmd_ready dec_data[*] dec_valid}]
set_input_delay {*}$outside -max $port_budget $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max $port_budget $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# RESET AND TEST
set static_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $static_inputs
set_input_delay {*}$outside -min 0.0 $static_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
