source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl
source flow/trial_clock.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 is kept the freest, as crowding it slows detailed routing most.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/$stage.congestion.rpt -verbose

# CLOCK STEMS
# The Liberty's latency covers all the block's registers, and the corners scale the top's wires and the block's tree
# apart, so the tree builder's balance leaves the neighbors off T. Buffers go ahead of the block's clock pin, which
# delays T, or ahead of the root of a strip's subtree, which delays that strip's registers, or come off again, while
# each step widens the least margin to the windows. This is judged on the global route, because the placement's
# estimates put the registers 0.1 to 0.2 ns later against T than the routed wires do.
proc stem_buffers {stem} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[string match ${stem}_clock_stem* [$inst getName]]} { $inst getName } else continue
  }
}

# The strips whose registers, or the block, a clock net reaches through the tree's buffers and inverters.
proc clock_reach {net} {
  set reach {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend reach block
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend reach {*}[clock_reach [$out getNet]]
        }
      }
    } else {
      foreach {strip pattern} [list fetch $::fetch_pattern search $::search_pattern] {
        if {[regexp $pattern [$inst getName]]} {
          lappend reach $strip
        }
      }
    }
  }
  lsort -unique $reach
}

# The input pin of the topmost tree cell whose registers all lie in the strip: where its stem goes.
proc strip_root {strip} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set reach [clock_reach [$out getNet]]
          if {$reach eq [list $strip]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
          }
          if {$strip in $reach} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next eq {}} {
      error "no subtree of the clock reaches the $strip strip alone"
    }
    set net $next
  }
}

proc stem_pin {stem} {
  expr {$stem eq "block" ? "$::block_instance/clk" : [strip_root $stem]}
}

proc stem_step {step} {
  lassign $step action stem cell
  global_route -start_incremental
  if {$action eq "add"} {
    set pin [stem_pin $stem]
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [$iterm getAvgXY] -> x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set offset [expr {$stem eq "block" ? $::block_halo + 2.0 : 0.0}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $offset}]] \
      -buffer_name ${stem}_clock_stem -net_name ${stem}_clock_stem]
    detailed_placement
    set undo [list remove $stem [get_full_name $buffer]]
  } else {
    set undo [list add $stem [get_property [get_cells $cell] ref_name]]
    remove_buffers [list $cell]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $undo
}

estimate_parasitics -global_routing
set found [report_clock_target tree]
while 1 {
  set steps {}
  foreach stem $clock_stems {
    set buffers [stem_buffers $stem]
    if {[llength $buffers] < $stem_most} {
      lappend steps {*}[lmap cell $stem_cells { list add $stem $cell }]
    }
    if {[llength $buffers]} {
      lappend steps [list remove $stem [lindex $buffers end]]
    }
  }
  set best {}
  foreach step $steps {
    set undo [stem_step $step]
    set trial [clock_target]
    if {$best eq {} || [clock_target_margin $trial] > [clock_target_margin [lindex $best 1]]} {
      set best [list $step $trial]
    }
    stem_step $undo
  }
  lassign $best step trial
  if {[clock_target_margin $trial] <= [clock_target_margin $found] + 0.001} break
  stem_step $step
  set found [clock_target]
  puts "CLOCK stem: $step, margin to the windows [format %+.3f [clock_target_margin $found]]"
}
foreach stem $clock_stems {
  puts "CLOCK [llength [stem_buffers $stem]] buffers ahead of the $stem stem: [stem_buffers $stem]"
}
report_clock_target stem

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# REPAIR
estimate_parasitics -global_routing
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Repair adds and moves cells, so a net can break the antenna rule again.
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
}

# TIMING
estimate_parasitics -global_routing
report_clock_target global_route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook global_route
save_stage
