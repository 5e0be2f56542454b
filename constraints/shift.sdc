# CLOCK
create_clock -name clk -period 33.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# The tester sets test_mode high before the first shift and holds it through the whole test, so the reset bypass
# is timed and the synchronizer is not.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: the tester lowers it for each capture cycle and raises it again for the next shift, at the
# shift clock. Its input delay below is a tester input's, so the scan enable and test enable pins get setup and hold
# checks from the port, and the capture cycle's functional paths are timed at this period too.

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# MACRO PINS
# The SRAMs' read data may drive 64 fF, as their datasheet says. One Liberty copy of the bank gives 6.4e-14 pF there,
# a slip of units, so the limit is stated here too.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
