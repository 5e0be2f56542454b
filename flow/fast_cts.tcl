source flow/common.tcl
source flow/settings.tcl

read_corners
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SPARE LEAVES
# The registers of the units that the functional changes touch get a subtree of their own, built first with leaves of
# at most six sinks, so that each leaf keeps two inputs free under the fanout limit of 8. Its cells are then held,
# and the main tree treats the subtree as one branch and balances it with the rest.
set clock_net [[$block findBTerm clk] getNet]
set spare_pins {}
foreach inst [$block getInsts] {
  if {![regexp $spare_leaf_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend spare_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set spare_root [insert_buffer -buffer_cell $clock_root_cell -load_pins [get_pins $spare_pins] \
  -buffer_name spare_clock_root -net_name spare_clock]
set spare_root [$block findInst [get_full_name $spare_root]]
set spare_net [[$spare_root findITerm X] getNet]
puts "CTS [llength $spare_pins] sinks on the subtree with spare leaf inputs"
# The subtree is built while the rest of the clock is still ideal, and at 6.667 ns the tree builder then split its
# leaves after paths that the main tree changes again: 1,175 buffers where the base has 816, and 1,123 in the main tree
# after it. Built without regard to the data paths, the subtree takes 750 and the main tree 687, and setup and hold
# come out better.
clock_tree_synthesis -clk_nets [$spare_net getName] -sink_clustering_size $spare_leaf_sinks -max_skew $clock_max_skew \
  -no_timing

set held [list $spare_root]
set nets [list $spare_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lappend held $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
set_dont_touch [get_cells [lmap inst $held { $inst getName }]]

# CLOCK TREE
# Balanced to the subtree built without timing, the main tree at the base's bound of 0.15 ns left one channel's read
# registers 0.36 ns after the earliest registers, over the clock check's 0.30 ns. A bound of 0.10 ns keeps the spread
# within it; 0.07 and 0.05 ns gave a tree of 1,001 buffers and a spread of 0.41 ns.
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_skew 0.10
unset_dont_touch [get_cells [lmap inst $held { $inst getName }]]

# EARLY MACRO CLOCKS
# At the slow corner the neighbor SRAM's read data comes 6.60 ns after its clock and the banks' 6.1 ns, which at
# 6.667 ns leaves its read registers -0.43 and -0.04 ns, while the macros' inputs have 2.1 and 0.7 ns to spare. Each
# macro's clock pin therefore moves from its leaf to a buffer of its own, fed from the tree net above the leaf that
# brings the pin nearest to its advance (macro_clock_advance) ahead of the leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_latency {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set index 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists $macro_clock_advance $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  set pin [get_pins $name/A_CLK]
  set leaf_latency [pin_latency $pin]
  set target [expr {$leaf_latency - [dict get $macro_clock_advance $master]}]

  # the tree nets of the leaf's polarity from the macro's leaf up to the root
  set net [[$inst findITerm A_CLK] getNet]
  set chain {}
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {!$inverted} {
      lappend chain $net
    }
    if {[string match sg13g2_inv_* [[$driver_inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  if {![llength $chain]} {
    error "$name: no tree net above its clock pin"
  }

  # each net of the chain in turn, kept where the pin's arrival comes nearest to the target
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin -buffer_name macro_clock_buffer_$index \
    -net_name macro_clock_$index]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best {}
  foreach net $chain {
    $input disconnect
    $input connect $net
    set latency [pin_latency $pin]
    if {![llength $best] || abs($latency - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $latency]
    }
  }
  lassign $best source latency
  $input disconnect
  $input connect $source
  puts [format "CTS %s clock from %s: %.3f ns at its leaf, %.3f ns now, target %.3f ns" $name [$source getName] \
    $leaf_latency [pin_latency $pin] $target]
  incr index
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
set held [hold_channel_registers]
estimate_parasitics -placement
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
release_channel_registers $held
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
