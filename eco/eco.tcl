source flow/common.tcl
source flow/settings.tcl
source eco/signatures.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set eco_out $::env(ECO_OUT)
source $eco_out/netlist.tcl

# PARASITICS
# Sign-off reads the kit's extraction at maximum RC for the slow corner and at minimum RC for the fast one, which
# scales every capacitance by 1.12 and 0.88. The repair and the report read the same, since the nominal extraction
# put the slow corner's setup half a nanosecond too good on the ECO's long nets.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
  foreach {corner scale} $::corner_capacitance {
    set copy [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
      error "$spef has no capacitance unit of 1 PF to scale for the $corner corner"
    }
    read_spef -corner $corner $copy
  }
}

# BASE STATE
# Masters and places of the routed base, against which each change is counted and given to ECO A or ECO B.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# BASE SIGNATURES
set base_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict lappend base_nets [net_signature $net] $net
}

# PATCHED NETLIST
foreach cell $eco_cells {
  lassign $cell name master pins
  set new_cell($name) [list $master $pins]
  set master [$db findMaster $master]
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      set new_driver($net) [list $name $pin]
    }
  }
  if {[is_source $master] && ![$master isBlock]} {
    set base_register([register_name $name]) {}
  }
}
array set new_signature $eco_signatures
foreach inst [$block getInsts] {
  if {[is_source [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
    set base_register([register_name [$inst getName]]) $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc distance {from to} {
  if {$from eq {} || $to eq {}} {
    return 0
  }
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Of the base nets with one function, the nearest to the load that can take another input under the fanout limit.
proc nearest_net {nets location} {
  set best {}
  foreach net $nets {
    set cost [distance [net_location $net] $location]
    if {[load_count $net] >= $::clock_leaf_sinks} {
      incr cost 100000000
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set touched_nets {}
set added_cells {}
set new_flops {}
set cell_index 0

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# New nets take a prefix of their own: the patched netlist's net names can be those of base cells.
proc new_net {} {
  set net [odb::dbNet_create $::block eco_net_[incr ::cell_index]]
  touch $net
  return $net
}

proc new_inst {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::added_cells $inst
  dict set ::cell_eco $name $::current_eco
  return $inst
}

# ECO B changes the foreground count, the flag and record bit 39; every other changed endpoint belongs to ECO A.
proc endpoint_eco {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {sum_foreground|foreground_count|mostly_foreground|_record\[39\]} $name]} {
    return B
  }
  return A
}
set cell_eco {}
set current_eco A

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# COPY OF A CONE
# A net of the patched netlist becomes the base net of equal function, or an inverter on its complement, or else a
# copy of its driver whose inputs are resolved in turn. A rare net is always copied, because two different rare
# conditions can look alike on random patterns.
set match_file [open $out/eco_matches.tsv w]
proc resolve {net location} {
  if {[info exists ::resolved($net)]} {
    return $::resolved($net)
  }
  set signature $::new_signature($net)
  set complement [expr {~$signature & $::signature_mask}]
  set plain [expr {![is_rare $signature]}]
  set equals [expr {$plain && [dict exists $::base_nets $signature] ? [dict get $::base_nets $signature] : {}}]
  if {[llength $equals]} {
    set match [nearest_net $equals $location]
    puts $::match_file "$net\t[$match getName]"
    return [set ::resolved($net) $match]
  }
  set complements [expr {$plain && [dict exists $::base_nets $complement] ? [dict get $::base_nets $complement] : {}}]
  if {[llength $complements]} {
    set inverter [new_inst sg13g2_inv_1 eco_inv_[incr ::cell_index]]
    set output [new_net]
    [$inverter findITerm Y] connect $output
    connect [$inverter findITerm A] [nearest_net $complements $location]
    return [set ::resolved($net) $output]
  }
  if {![info exists ::new_driver($net)]} {
    error "net $net of the patched netlist has no driver and no equal in the base database"
  }

  lassign $::new_driver($net) name pin
  lassign $::new_cell($name) master pins
  if {[is_source [$::db findMaster $master]]} {
    if {[[$::db findMaster $master] isBlock]} {
      error "SRAM output $name/$pin has no equal in the base database"
    }
    set scan_master [dict get $::scan_twin $master]
    set inst [new_inst $scan_master $name]
    lappend ::new_flops $inst
  } else {
    set inst [new_inst $master eco_cell_[incr ::cell_index]]
  }
  set output [new_net]
  [$inst findITerm $pin] connect $output
  set ::resolved($net) $output
  foreach {input input_net} $pins {
    if {$input eq $pin || $input eq "CLK"} continue
    connect [$inst findITerm $input] [resolve $input_net $location]
  }
  return $output
}

set scan_twin {}
foreach {plain scan} $scan_flops {
  dict set scan_twin $plain $scan
}

# CHANGED ENDPOINTS
# Register and SRAM inputs (the clocks aside) and output ports (the scan outputs aside) whose function differs
# from the base take the resolved net. The nets that they leave are swept afterwards.
set left_nets {}
set changed {}
set endpoint_ecos {}
foreach name [lsort [array names new_cell]] {
  lassign $new_cell($name) master pins
  set master [$db findMaster $master]
  if {![is_source $master]} continue
  if {[$master isBlock]} {
    set base [$block findInst $name]
  } else {
    set base $base_register([register_name $name])
  }
  if {$base eq {}} continue
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "INPUT" || [[$master findMTerm $pin] getSigType] eq "CLOCK"} continue
    if {$pin in {CLK A_CLK B_CLK}} continue
    set iterm [$base findITerm $pin]
    if {$new_signature($net) == [net_signature [$iterm getNet]]} continue
    set current_eco [endpoint_eco [$base getName]]
    dict set endpoint_ecos [$base getName] $current_eco
    set old [connect $iterm [resolve $net [centre $base]]]
    if {$old ne "NULL"} {
      lappend left_nets [list $old $current_eco]
    }
    lappend changed [$base getName]/$pin
  }
}
foreach port $eco_ports {
  lassign $port name direction net
  if {$direction ne "OUTPUT" || [string match scan_out* $name]} continue
  set base [$block findBTerm $name]
  if {$new_signature($net) == [net_signature [$base getNet]]} continue
  set current_eco [endpoint_eco $name]
  dict set endpoint_ecos $name $current_eco
  set old [$base getNet]
  $base disconnect
  set box [$base getBBox]
  set target [resolve $net [list [$box xMin] [$box yMin]]]
  $base connect $target
  touch $old
  touch $target
  lappend left_nets [list $old $current_eco]
  lappend changed $name
}

# New registers that nothing changed reads are still built, as the patched netlist keeps them.
foreach name [lsort [array names base_register]] {
  if {$base_register($name) ne {}} continue
  foreach cell $eco_cells {
    lassign $cell cell_name master pins
    if {[register_name $cell_name] ne $name} continue
    set current_eco [endpoint_eco $cell_name]
    foreach {pin net} $pins {
      if {$pin in {Q Q_N}} {
        resolve $net {}
      }
    }
  }
}
close $match_file
puts "ECO changed endpoints: [llength $changed]"
foreach endpoint $changed {
  puts "ECO   $endpoint"
}

# DEAD GATES
# A gate whose output nothing reads goes, with the antenna diodes on that net, and then its own inputs are tried.
set removed_cells 0
proc sweep {net} {
  if {$net eq "NULL" || [info exists ::destroyed($net)]} return
  if {[$net isSpecial] || [llength [$net getBTerms]]} return
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} return
      lappend diodes [$iterm getInst]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_source [[$driver getInst] getMaster]]} return
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend diodes $inst
  }
  foreach inst $diodes {
    if {[lsearch -exact $::added_cells $inst] >= 0} {
      set ::added_cells [lsearch -all -inline -not -exact $::added_cells $inst]
      dict unset ::cell_eco [$inst getName]
    } else {
      incr ::removed_cells
      dict set ::cell_eco [$inst getName] $::current_eco
    }
    odb::dbInst_destroy $inst
  }
  dict unset ::touched_nets [$net getName]
  set ::destroyed($net) 1
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    sweep $input
  }
}
foreach left [lsort -unique $left_nets] {
  lassign $left net current_eco
  sweep $net
}
foreach flop $new_flops {
  dict set endpoint_ecos [$flop getName] [dict get $cell_eco [$flop getName]]
}
puts "ECO cells: [llength $added_cells] added ([llength $new_flops] registers), $removed_cells removed"

# PLACEMENT
# New cells start at the mean of the pins that they connect to, the base cells' pins being fixed, and are then
# legalized with every base cell locked.
set fixed_points {}
foreach inst $added_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $added_cells [$other getInst]] < 0} {
        lappend points [centre [$other getInst]]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  dict set fixed_points $inst $points
  set location($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added_cells {
    set points [dict get $fixed_points $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [info exists location($other_inst)] && $location($other_inst) ne {}} {
          lappend points $location($other_inst)
        }
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set location($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added_cells {
  lassign $location($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new register takes the nearest leaf of the clock subtree that was built with spare inputs, and the nearest net
# of the scan enable tree, each while it has fewer loads than the fanout limit.
proc leaf_nets {pin pattern} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]] || [lsearch -exact $::new_flops $inst] >= 0} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [$iterm getNet] 1
  }
  dict keys $nets
}

set clock_leaves [leaf_nets CLK $spare_leaf_pattern]
set enable_nets [leaf_nets SCE .]
foreach flop $new_flops {
  connect [$flop findITerm CLK] [nearest_net $clock_leaves [centre $flop]]
  connect [$flop findITerm SCE] [nearest_net $enable_nets [centre $flop]]
}

# SCAN CHAINS
# Each chain is traced from its scan input, through buffers and the inverter pairs of timing repair, to its scan
# output. A new register goes in behind the
# nearest register of a chain that is at most one register longer than the shortest, never behind a first
# synchronizer stage.
proc scan_successor {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      return [list $port $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $net]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set next [scan_successor [$output getNet]]
      if {$next ne {}} {
        return $next
      }
    }
  }
  return {}
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_successor $net] sink
    if {$sink eq {}} {
      error "scan chain $chain ends without its scan output after [llength $flops] registers"
    }
    if {[string match scan_out* [$sink getName]]} break
    set flop [$sink getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $flops
}
puts "ECO scan chains before: [lmap flops $chains { llength $flops }]"

foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains { llength $flops }]]
  set best {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] > $shortest + 1} continue
    foreach neighbor $flops {
      if {[regexp $synchronizer_pattern [$neighbor getName]] || [lsearch -exact $new_flops $neighbor] >= 0} continue
      set cost [distance [centre $neighbor] [centre $flop]]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $chain $neighbor]
        set best_cost $cost
      }
    }
  }
  lassign $best chain neighbor
  lassign [scan_successor [[$neighbor findITerm Q] getNet]] sink sink_net
  if {[string match scan_out* [$sink getName]]} {
    $sink disconnect
    $sink connect [[$flop findITerm Q] getNet]
  } else {
    connect $sink [[$flop findITerm Q] getNet]
  }
  touch $sink_net
  touch [[$flop findITerm Q] getNet]
  connect [$flop findITerm SCD] $sink_net
  set flops [lindex $chains $chain]
  set position [lsearch -exact $flops $neighbor]
  lset chains $chain [linsert $flops [expr {$position + 1}] $flop]
}
puts "ECO scan chains after: [lmap flops $chains { llength $flops }]"

# LEGALIZATION
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $added_cells {
  lassign [centre $inst] x y
  lassign $location($inst) x0 y0
  set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
puts "ECO legalization moved a new cell at most [expr {$moved / 1000.0}] um"

# ROUTING
# A touched net that the sweep removed is gone by name.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets rerouted: $rerouted"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit]
detailed_route -output_drc $out/$stage.drc.rpt {*}$route_options

# REPAIR ON THE ROUTED WIRES
# The copied cones come at the synthesized sizes and the loads of the base nets that they join grow, so limits, setup
# and hold are repaired on the extraction, read over the placement's estimates as after the base's detailed route.
# Only new and resized cells may move in legalization, and only their nets are routed again. Three rounds, since each
# round's sizes and buffers change the wires that the next one reads.
# Hold is repaired to 0.05 ns, the base's routed minimum being 0.07 ns, so that only the new paths take buffers; the
# base's hold margin would buffer about 1,600 untouched endpoints.
set eco_hold_margin 0.05

# The repair moves no base cell, rebuilds no logic, copies no register and leaves the clock tree alone.
set repair_options {-skip_cell_moves -skip_remap -skip_last_gasp -copy_registers off}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach round {1 2 3} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/$stage.routed.spef
  estimate_parasitics -placement
  read_corner_parasitics $out/$stage.routed.spef
  report_worst_slack -max
  report_worst_slack -min
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {cap fanout} -digits 3 \
    > $out/$stage.round$round.setup.rpt
  set round_masters {}
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -cap_margin $limit_margin -slew_margin $limit_margin
  repair_timing -setup -setup_margin $setup_margin -few_cells {*}$repair_options
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only {*}$repair_options

  set repaired {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_masters $name] || [dict get $round_masters $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set repaired_nets {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired_nets $net 1
      }
    }
  }
  foreach net [dict keys $repaired_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO repair round $round: [llength $repaired] cells new or resized, [dict size $repaired_nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $out/$stage.drc.rpt {*}$route_options
}
set resized 0
set repair_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr repair_buffers
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO repair: $repair_buffers cells added, $resized resized"
check_antennas

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHANGES BY ECO
# Cells that the copies added or the sweep removed carry the ECO of the endpoint that they were built or swept for.
# A repair buffer or a resized base cell takes the ECO of the nearest such cell across its signal nets, or both
# where they are equally near or none is within eight nets.
proc nearest_ecos {inst} {
  set seen [dict create $inst 1]
  set level [list $inst]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set ecos {}
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen $other_inst]} continue
          dict set seen $other_inst 1
          if {[dict exists $::cell_eco [$other_inst getName]]} {
            dict set ecos [dict get $::cell_eco [$other_inst getName]] 1
          }
          lappend next $other_inst
        }
      }
    }
    if {[dict size $ecos]} {
      return [lsort [dict keys $ecos]]
    }
    set level $next
  }
  return {A B}
}

set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $base_cells $name]} {
    set change added
  } else {
    lassign [dict get $base_cells $name] base_master base_location base_orient
    set moved [expr {[$inst getLocation] ne $base_location || [$inst getOrient] ne $base_orient}]
    set resized [expr {[[$inst getMaster] getName] ne $base_master}]
    if {!$moved && !$resized} continue
    set change [expr {$moved ? "moved" : "resized"}]
  }
  set ecos [expr {[dict exists $cell_eco $name] ? [dict get $cell_eco $name] : [nearest_ecos $inst]}]
  lappend changes [list $change $name $ecos]
}
dict for {name base} $base_cells {
  if {[[$db findMaster [lindex $base 0]] getType] eq "CORE_SPACER" || [$block findInst $name] ne "NULL"} continue
  set ecos [expr {[dict exists $cell_eco $name] ? [dict get $cell_eco $name] : {A B}}]
  lappend changes [list removed $name $ecos]
}
set file [open $out/eco_changes.tsv w]
puts $file "change\tcell\teco"
foreach change [lsort -index 1 $changes] {
  lassign $change kind name ecos
  puts $file "$kind\t$name\t[join $ecos ,]"
}
close $file
foreach eco {A B} {
  set counts {added 0 moved 0 resized 0 removed 0}
  foreach change $changes {
    if {$eco in [lindex $change 2]} {
      dict incr counts [lindex $change 0]
    }
  }
  puts "ECO $eco: [dict get $counts added] added, [dict get $counts moved] moved, [dict get $counts resized] resized in place,\
    [dict get $counts removed] removed"
}

# TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.spef
read_corner_parasitics $out/$stage.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook final
save_stage
