source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl
source flow/trial_clock.tcl

read_corners
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# One tree from clk reaches the neighbors' registers and the block's clk pin. The tree builder counts the block's
# own latency (its Liberty's clock tree path) into its branch, so the block pin is fed early and the registers'
# subtrees come about L after it.
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The block's stem is set at global route, whose estimates come close to the routed clock wires.
estimate_parasitics -placement
report_clock_target tree

# REPAIR
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_clock_target repaired
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook cts
save_stage
