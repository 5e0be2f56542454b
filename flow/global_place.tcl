source flow/common.tcl
source flow/settings.tcl

open_stage
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# SECOND PLACEMENT
# Placement goes on from where the cells stand, with the chains' wires and the port buffers.
global_placement -incremental -timing_driven -density $placement_density

# DESIGN RULES
# Also builds the buffer trees of scan_en and the reset.
estimate_parasitics -placement
repair_design

global_connect
check_supplies
report_worst_slack -max
report_tns

run_hook global_place
save_stage
