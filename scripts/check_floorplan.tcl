source flow/settings.tcl
source flow/common.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "PASS $text"
}

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set spare_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^spare_c\d+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spare_cells $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
if {abs($core_width - 2 * $core_height) > 0.48} {
  fault [format "core %.2f x %.2f um is no 2:1 rectangle" $core_width $core_height]
} else {
  pass [format "core %.2f x %.2f um, 2:1" $core_width $core_height]
}

# The outline goals of the limits, where they give them.
set limits [read [open $::env(LIMITS)]]
proc goal_bounds {figure} {
  foreach goal [lrange [split $::limits "\["] 1 end] {
    if {![regexp "figure\\s*=\\s*\"$figure\"" $goal]} continue
    set bounds {}
    foreach bound {min max} {
      if {[regexp "\\n$bound\\s*=\\s*(\[0-9.eE+-\]+)" $goal -> value]} {
        dict set bounds $bound $value
      }
    }
    return $bounds
  }
  return {}
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
foreach {figure value} [list die_area_um2 $die_area core_aspect [expr {$core_width / $core_height}]] {
  set bounds [goal_bounds $figure]
  if {![dict size $bounds]} continue
  set low [expr {[dict exists $bounds min] ? [dict get $bounds min] : "-inf"}]
  set high [expr {[dict exists $bounds max] ? [dict get $bounds max] : "inf"}]
  if {[dict exists $bounds min] && [dict exists $bounds max]} {
    set range "$low to $high"
  } elseif {[dict exists $bounds min]} {
    set range "at least $low"
  } else {
    set range "at most $high"
  }
  if {$value < $low || $value > $high} {
    fault [format "%s %.3f, not %s" $figure $value $range]
  } else {
    pass [format "%s %.3f, %s" $figure $value $range]
  }
}
# A revision whose settings hold the core at a number of rows keeps that core, whatever its cell area.
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  fault "the database holds no synthesized cell area"
} elseif {[info exists core_rows]} {
  set rows [expr {$core_height / [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
  set utilization [expr {([$property getValue] + $macro_area) / $core_area}]
  if {abs($rows - $core_rows) > 0.01} {
    fault [format "core %.2f rows high, not %d" $rows $core_rows]
  } else {
    pass [format "core %d rows high, floorplan utilization %.1f%% of the synthesized cells and macros" $core_rows \
      [expr {100 * $utilization}]]
  }
} else {
  set utilization [expr {([$property getValue] + $macro_area) / $core_area}]
  if {abs($utilization - $floorplan_utilization) > 0.005} {
    fault [format "floorplan utilization %.1f%%, not %.1f%%" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
  } else {
    pass [format "floorplan utilization %.1f%% of the synthesized cells and macros" [expr {100 * $utilization}]]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "NOTE placed utilization %.1f%%, cell area %.0f um2, spare cells apart" [expr {100 * $placed_utilization}] \
  $cell_area]

# SPARE CELLS
# Counted apart from the design's cells. Every cluster keeps its whole mix, used or not, and a spare gate is in use
# once its output is wired, a spare flop once its data input leaves the tie cells.
if {[info exists spare_gates]} {
  set mix {}
  foreach {master count} $spare_gates {
    dict incr mix $master $count
  }
  set clusters {}
  set used 0
  foreach inst $spare_cells {
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster [[$inst getMaster] getName]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr used
      }
    } elseif {![string match sg13g2_tie* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr used
        }
      }
    }
  }
  set short {}
  dict for {cluster masters} $clusters {
    dict for {master count} $mix {
      if {[llength [lsearch -all -exact $masters $master]] != $count} {
        lappend short "$cluster $master"
      }
    }
    # Repair may size a spare flop, which is left free for the clock tree builder.
    if {[lsearch -glob $masters [regsub {_\d+$} $spare_flop {}]_*] < 0} {
      lappend short "$cluster $spare_flop"
    }
  }
  set text [format "%d spare cells in %d clusters, %.0f um2 (%.1f%% of the core), %d in use" [llength $spare_cells] \
    [dict size $clusters] $spare_area [expr {100 * $spare_area / $core_area}] $used]
  if {[dict size $clusters] == 0} {
    fault "no spare cells"
  } elseif {[llength $short]} {
    fault "$text; clusters short of their mix: [lrange $short 0 9]"
  } else {
    pass $text
  }
}

# MACROS
# Each channel's banks hold one picture's pixel half: pair 0 above in R0 with its pins down, pair 1 below in MX. A
# channel entry that names a picture alone is that picture's only channel, whose banks the settings file under half 0.
if {[catch {find_banks} banks]} {
  fault $banks
  set banks {}
}
set neighbor [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $neighbor_master} continue
  set inst
}]
if {[llength $neighbor] != 1} {
  fault "found [llength $neighbor] neighbor SRAMs, not 1"
}
proc channel_label {picture half} {
  expr {$half eq "" ? $picture : "$picture pixels [expr {$half ? {8-15} : {0-7}}]"}
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_banks 0
foreach side {west east} {
  set channels [set ${side}_channels]
  set previous_bottom [$core yMax]
  foreach channel $channels {
    lassign $channel picture half
    set key $picture,[expr {$half eq "" ? 0 : $half}]
    set label "channel $side [channel_label $picture $half]"
    if {![dict exists $banks $key,0] || ![dict exists $banks $key,1]} {
      fault "$label lacks a bank"
      continue
    }
    set upper [dict get $banks $key,0]
    set lower [dict get $banks $key,1]
    incr channel_banks 2
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
      fault "$label: orientations [$upper getOrient] over [$lower getOrient], not R0 over MX"
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set width [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {$width < 60.0 || $width > 80.0} {
      fault [format "%s: %.2f um wide, outside 60 to 80 um" $label $width]
    }
    set in_field [expr {$side eq "west" ? [$upper_box xMin] == [$core xMin] : [$upper_box xMin] > $core_middle}]
    if {!$in_field || [$upper_box xMin] != [$lower_box xMin]} {
      fault "$label: banks not in the $side field"
    }
    if {[$upper_box yMax] > $previous_bottom} {
      fault "$label: out of order from north to south"
    }
    set previous_bottom [$lower_box yMin]
    if {[lsearch -glob $faults "$label*"] < 0} {
      pass [format "%s: R0 over MX, %.2f um wide" $label $width]
    }
  }
}
if {$channel_banks != [dict size $banks]} {
  fault "[dict size $banks] banks, of which the channels of the settings hold $channel_banks"
}
if {[dict size $banks]} {
  set top_bank_edge [tcl::mathfunc::max {*}[lmap {key inst} $banks { [$inst getBBox] yMax }]]
  set strip [um [expr {[$core yMax] - $top_bank_edge}]]
  if {$strip < $north_strip - 3.78 || $strip > $north_strip + 3.78} {
    fault [format "north strip %.2f um, not %.0f um" $strip $north_strip]
  } else {
    pass [format "north strip %.2f um" $strip]
  }
}
foreach inst $neighbor {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX" || [$box yMax] > ([$core yMin] + [$core yMax]) / 2 ||
      abs(([$box xMin] + [$box xMax]) / 2 - $core_middle) > [$core dx] / 8} {
    fault "neighbor SRAM not in MX at the south of the centre"
  } else {
    pass "neighbor SRAM in MX at the south of the centre"
  }
}

# CHANNEL REGISTERS
# Each routing channel holds its own select register and the read register bits of its pixel half, or of both halves
# where a picture has one channel.
set half_channels [expr {[llength [lindex $west_channels 0]] > 1}]
dict for {key upper} $banks {
  lassign [split $key ,] picture half pair
  if {$pair || ![dict exists $banks $picture,$half,1]} continue
  set lower [dict get $banks $picture,$half,1]
  set x0 [[$upper getBBox] xMin]
  set x1 [[$upper getBBox] xMax]
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  set outside 0
  if {[catch {channel_registers $upper $half} registers]} {
    fault $registers
    continue
  }
  foreach inst $registers {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      incr outside
    }
  }
  set label "channel [channel_label $picture [expr {$half_channels ? $half : {}}]]"
  if {$outside} {
    fault "$label: $outside of [llength $registers] select and read registers outside it"
  } else {
    pass "$label: [llength $registers] select and read registers inside it"
  }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $macro_boxes {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders]} {
  fault "[llength $intruders] cells within $macro_halo um of a macro, such as [lrange $intruders 0 2]"
} else {
  pass "no cell within $macro_halo um of a macro"
}

# PINS
# North: cur, prv, bgi, bgo from west to east, each bus bit 0 first and its valid and ready last.
proc pins_on_edge {edge} {
  set die [[ord::get_db_block] getDieArea]
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set on_edge [switch $edge {
          north { expr {[$box yMax] == [$die yMax]} }
          south { expr {[$box yMin] == [$die yMin]} }
        }]
        if {$on_edge} {
          lappend found [list [$box xMin] [$port getName] $layer]
        }
      }
    }
  }
  lsort -integer -index 0 $found
}
proc expand {names} {
  set expanded {}
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend expanded $name
      continue
    }
    for {set bit 0} {[[ord::get_db_block] findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend expanded "$name\[$bit\]"
    }
  }
  return $expanded
}
set north_expected {}
foreach bus $north_buses {
  lappend north_expected {*}[expand [list ${bus}_data ${bus}_valid ${bus}_ready]]
}
set south_expected [expand $south_pins_lead]
foreach edge {north south} {
  set found [pins_on_edge $edge]
  set names [lmap pin $found { lindex $pin 1 }]
  set layers [lsort -unique [lmap pin $found { lindex $pin 2 }]]
  if {$names ne [set ${edge}_expected]} {
    fault "$edge pins out of order or missing: [llength $names] found, [llength [set ${edge}_expected]] expected"
  } elseif {$layers ne [set ${edge}_pin_layer]} {
    fault "$edge pins on $layers, not [set ${edge}_pin_layer]"
  } else {
    pass "[llength $names] $edge pins in order on $layers"
  }
}
set placed_ports 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND}} {
    incr placed_ports
  }
}
if {$placed_ports != [llength $north_expected] + [llength $south_expected]} {
  fault "[expr {$placed_ports - [llength $north_expected] - [llength $south_expected]}] ports on neither edge"
}

# Where the settings give a pitch, the north pins close up about the middle of the core at that pitch.
if {[info exists north_pin_pitch]} {
  set xs [lmap pin [pins_on_edge north] { lindex $pin 0 }]
  set gaps [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { expr {$b - $a} }]]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  if {$gaps ne [list [expr {round($north_pin_pitch * $dbu)}]] || abs($middle - $core_middle_x) > $north_pin_pitch * $dbu} {
    fault [format "north pins %.2f to %.2f um, gaps %s, not %.2f um about the middle" [um [lindex $xs 0]] [um [lindex $xs end]] \
      [lmap gap $gaps { um $gap }] $north_pin_pitch]
  } else {
    pass [format "north pins %.2f to %.2f um, %.2f um apart" [um [lindex $xs 0]] [um [lindex $xs end]] $north_pin_pitch]
  }
}

# Where the settings keep the north pins off the fields, they stand over the centre column between the fields.
if {[info exists north_pins_over_centre] && $north_pins_over_centre && [dict size $banks]} {
  set xs [lmap pin [pins_on_edge north] { lindex $pin 0 }]
  set west_edge [tcl::mathfunc::max {*}[lmap {key inst} $banks {
    if {[[$inst getBBox] xMax] > $core_middle} continue
    [$inst getBBox] xMax
  }]]
  set east_edge [tcl::mathfunc::min {*}[lmap {key inst} $banks {
    if {[[$inst getBBox] xMin] < $core_middle} continue
    [$inst getBBox] xMin
  }]]
  set text [format "north pins %.2f to %.2f um, centre column %.2f to %.2f um" [um [lindex $xs 0]] [um [lindex $xs end]] \
    [um $west_edge] [um $east_edge]]
  if {[lindex $xs 0] < $west_edge || [lindex $xs end] > $east_edge} {
    fault "$text: pins over a field"
  } else {
    pass "$text"
  }
}

# Where the settings keep the north strip over the fields free, no cell stands there.
if {[info exists field_strip_free] && $field_strip_free && [dict size $banks]} {
  set field_top [tcl::mathfunc::max {*}[lmap {key inst} $banks { [$inst getBBox] yMax }]]
  set field_spans [lsort -unique [lmap {key inst} $banks { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  set in_strip 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $field_top} continue
    foreach span $field_spans {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        incr in_strip
        break
      }
    }
  }
  if {$in_strip} {
    fault "$in_strip cells in the north strip over the fields"
  } else {
    pass "no cell in the north strip over the fields"
  }
}

# ROUTING LAYERS
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set tech [$db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
if {[[$tech findLayer $highest] getRoutingLevel] > $top_level || [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] > $top_level} {
  fault "signal or clock layers $signal_layers, $clock_layers reach above $top_layer"
} else {
  pass "signals and clocks on $signal_layers, at most $top_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set supply_pin_layers {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
if {[llength $supply_layers] || [lsort -unique $supply_pin_layers] ne $top_supply_layer} {
  fault "supply wires on [lsort -unique $supply_layers], supply pins on [lsort -unique $supply_pin_layers]"
} else {
  pass "supply pins on $top_supply_layer, nothing above it"
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through scan inputs and Q outputs, possibly behind buffers and inverter
# pairs that repair put in.
set scan_cells [lmap {plain scan} $scan_flops { set scan }]
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc scan_loads {net} {
  set loads {}
  foreach branch [buffered_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads [$iterm getInst] }
    }
  }
  return $loads
}
set on_chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "chain $chain has no scan ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      fault "chain $chain forks after $length flops"
      break
    }
    set last [lindex $loads 0]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain ends at [$last getName] with no output"
      break
    }
  }
  set reaches 0
  foreach branch [buffered_nets $net] {
    if {"scan_out\[$chain\]" in [lmap term [$branch getBTerms] { $term getName }]} {
      set reaches 1
    }
  }
  if {!$reaches} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp $synchronizer_pattern [$last getName]]} {
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $synchronizer_pattern [[$driver getInst] getName]]} {
      fault "chain $chain ends on a synchronizer's first stage"
    }
  }
  incr on_chains $length
  lappend lengths $length
}
set scan_total 0
set plain_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $scan_cells} {
    incr scan_total
  } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ni $scan_exempt_cells} {
    incr plain_total
  }
}
if {$plain_total} {
  fault "$plain_total flops without scan"
}
if {$on_chains != $scan_total} {
  fault "$on_chains of $scan_total scan flops on the chains"
} elseif {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fault "chains unbalanced: $lengths"
} elseif {[llength $lengths] == $scan_chains} {
  pass "$scan_chains chains of $lengths flops"
}
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
if {$enable_fanout > 8} {
  fault "scan_en drives $enable_fanout pins with no buffer tree"
} else {
  pass "scan_en drives a buffer tree ($enable_fanout pins at the port)"
}

# Every scan flop and clock gate takes its scan enable from scan_en.
set enable_nets [lmap net [buffered_nets $enable_net] { $net getName }]
set off_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_cells && $master ni $scan_exempt_cells} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [$net getName] ni $enable_nets} {
    lappend off_enable [$inst getName]
  }
}
if {[llength $off_enable]} {
  fault "[llength $off_enable] scan flops or clock gates without scan_en, such as [lrange $off_enable 0 2]"
} else {
  pass "every scan flop and clock gate is enabled by scan_en"
}

# SPARE CLOCK LEAVES
# Once the tree is built, every leaf that clocks the units that the functional changes touch keeps spare inputs.
# After the functional changes, whose registers take those spare inputs, a leaf may drive up to the fanout limit.
if {[info exists ::env(LEAF_SINKS_LIMIT)]} {
  set spare_leaf_sinks $::env(LEAF_SINKS_LIMIT)
}
set leaves 0
set spare_inputs 0
set crowded 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set spare_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[$iterm isClocked] && [regexp $spare_leaf_pattern [[$iterm getInst] getName]]} {
      incr spare_sinks
    }
  }
  if {$spare_sinks == 0} continue
  incr leaves
  incr spare_inputs [expr {$clock_leaf_sinks - $loads}]
  if {$loads > $spare_leaf_sinks} {
    incr crowded
  }
}
if {$leaves == 0} {
  puts "NOTE no clock tree yet: spare leaf inputs not counted"
} elseif {$crowded} {
  fault "$crowded clock leaves of the changed units drive more than $spare_leaf_sinks pins"
} else {
  pass "$leaves clock leaves of the changed units, $spare_inputs spare inputs"
}

# ROOM FOR CHANGES
# The rows spanned by the changed units' cells (their middle 90% in x and y) keep room for 400 changed cells, twice
# their area at the design's mean cell size, so that legalization finds places near the units.
set unit_x {}
set unit_y {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
  incr cell_count
  if {[regexp $spare_leaf_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend unit_x $x
    lappend unit_y $y
  }
}
set unit_x [lsort -integer $unit_x]
set unit_y [lsort -integer $unit_y]
set count [llength $unit_x]
lassign [list [lindex $unit_x [expr {$count / 20}]] [lindex $unit_y [expr {$count / 20}]] \
  [lindex $unit_x [expr {$count * 19 / 20}]] [lindex $unit_y [expr {$count * 19 / 20}]]] x0 y0 x1 y1
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$width > 0 && $height > 0} {
    set row_area [expr {$row_area + [um $width] * [um $height]}]
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
  }
}
set needed [expr {2 * 400 * $cell_area / $cell_count}]
set room [expr {$row_area - $used}]
set text [format "%.0f um2 free in the rows of the changed units (%.1f%% used), %.0f um2 needed" $room \
  [expr {100 * $used / $row_area}] $needed]
if {$room < $needed} {
  fault $text
} else {
  pass $text
}

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
