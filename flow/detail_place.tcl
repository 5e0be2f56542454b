source flow/common.tcl
source flow/settings.tcl

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
global_connect
check_placement -verbose

# TIMING
# Clocks are still ideal here: the port delays count from the clock edge at the registers.
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/$stage.setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook detail_place
save_stage
