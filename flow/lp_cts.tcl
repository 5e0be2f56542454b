source flow/common.tcl
source flow/settings.tcl

read_corners
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# Each gate's subtree starts at the gate, so a gate stands at the centroid of the flops that it clocks (gate_place in
# the revision's settings). The placer left gates up to 750 um from there, so a gate further than the limit is moved
# there and legalized before the tree is built.
proc gate_distance {gate} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "clock gate [$gate getName] clocks no flop"
  }
  lassign [gate_place [expr {$x / $count}] [expr {$y / $count}]] x y
  set box [$gate getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  list [expr {$distance / $::dbu}] $count $x $y
}

set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_exempt_cells} continue
  set inst
}]
set moved {}
foreach gate $gates {
  lassign [gate_distance $gate] distance count x y
  puts [format "GATE %s: %d flops, %.1f um from its place as placed" [$gate getName] $count $distance]
  if {$distance > $gate_centroid_limit} {
    set box [$gate getBBox]
    $gate setLocation [expr {round($x - [$box dx] / 2.0)}] [expr {round($y - [$box dy] / 2.0)}]
    $gate setPlacementStatus PLACED
    lappend moved $gate
  }
}
if {[llength $moved]} {
  detailed_placement
  check_placement -verbose
}
set farthest 0.0
foreach gate $gates {
  lassign [gate_distance $gate] distance
  set farthest [expr {max($farthest, $distance)}]
  if {$gate in $moved} {
    puts [format "GATE %s: moved, %.1f um from its place once legal" [$gate getName] $distance]
  }
}
puts [format "GATE %d clock gates, %d moved, at most %.1f um from their places" [llength $gates] [llength $moved] \
  $farthest]
if {$farthest > $gate_centroid_limit} {
  error [format "a clock gate stands %.1f um from its place, over %.1f um" $farthest $gate_centroid_limit]
}

# CLOCK TREE
# One call builds the whole tree, the subtrees below the gates included, with leaves up to the fanout limit. The
# tree builder also moves clock gates to suit its upper levels, one of the classifier's by 200 um away from its
# flops, so the gates are held in place while it runs.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew
foreach gate $gates {
  $gate setPlacementStatus PLACED
}

# MACRO CLOCKS
# The tree reached every bank and the neighbor SRAM 0.10 to 0.18 ns before the registers that take their read data,
# which now stand behind gates of their own, where the clock check allows 0.15 ns. A buffer ahead of each macro's
# clock pin brings them within 0.09 ns at the slow corner once routed, for about 50 more hold buffers at the banks'
# inputs.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/A_CLK"]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name macro_clock_buffer_$index \
    -net_name macro_clock_$index
  incr index
}
puts "CTS $index macro clock pins behind a buffer"

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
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
