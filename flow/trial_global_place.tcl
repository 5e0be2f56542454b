source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl

open_stage
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# STRIPS
# The fetch engine's stages are fenced into the rows north of the block and motion search's, with their reset
# synchronizers, into the rows of the south strip, so that the gap between them holds only repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mdu_box [[$block findInst $block_instance] getBBox]
set halo [expr {round($block_halo * $dbu)}]
set inset [expr {round($strip_inset * $dbu)}]
set strip_boxes [dict create \
  fetch [list [expr {[$core xMin] + $inset}] [expr {[$mdu_box yMax] + $halo + $inset}] \
    [expr {[$core xMax] - $inset}] [expr {[$core yMax] - $inset}]] \
  search [list [expr {[$core xMin] + $inset}] [expr {[$core yMin] + $inset}] \
    [expr {[$core xMax] - $inset}] [expr {round(($south_strip - $strip_inset) * $dbu)}]]]
set strip_patterns [dict create fetch $fetch_pattern search $search_pattern]

dict for {strip box} $strip_boxes {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $strip]
  foreach inst [$block getInsts] {
    if {[regexp [dict get $strip_patterns $strip] [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# Synthesis names only the registers by their module, so the gates join the strip of the registers that they are
# wired to, round by round, unless they touch both strips. Nets of ports (the reset and test inputs reach both
# strips) don't count.
set loose {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    lappend loose $inst
  }
}
set joined 1
while {$joined} {
  set joined 0
  set still {}
  foreach inst $loose {
    set strips {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL" && [$group getName] ni $strips} {
          lappend strips [$group getName]
        }
      }
    }
    if {[llength $strips] == 1} {
      [$block findGroup [lindex $strips 0]] addInst $inst
      incr joined
    } else {
      lappend still $inst
    }
  }
  set loose $still
}
foreach strip [dict keys $strip_boxes] {
  puts "STRIP $strip: [llength [[$block findGroup $strip] getInsts]] cells"
}
puts "STRIP [llength $loose] cells in neither strip: [lrange [lmap inst $loose { $inst getName }] 0 9]"

# FIRST PLACEMENT
global_placement -timing_driven -density $trial_placement_density

# SCAN CHAINS
# Each strip's flops form one chain, stitched by location. A chain leaves the strip's middle westward along its
# southern rows, comes back east along its northern rows, and returns westward to the middle, so that both ends
# lie near the scan ports at the middle of the south edge. Synchronizer stages stay together, first then second.
set scan_cells [lmap {plain scan} $scan_flops { set scan }]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set strip_chains [dict create fetch $fetch_chain search $search_chain]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
dict for {strip chain} $strip_chains {
  set units {}
  set synchronizers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    if {![regexp [dict get $strip_patterns $strip] [$inst getName]]} continue
    if {[regexp {^(.*)\.stage_q} [$inst getName] -> synchronizer]} {
      dict lappend synchronizers $synchronizer $inst
    } else {
      lappend units [list {*}[inst_centre $inst] $inst]
    }
  }
  dict for {synchronizer stages} $synchronizers {
    set stages [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]
    lappend units [list {*}[inst_centre [lindex $stages 0]] {*}$stages]
  }

  set rows_middle [expr {([lindex [dict get $strip_boxes $strip] 1] + [lindex [dict get $strip_boxes $strip] 3]) / 2}]
  set out_west {}
  set back {}
  set home_east {}
  foreach unit $units {
    lassign $unit x y
    if {$y >= $rows_middle} {
      lappend back $unit
    } elseif {$x < $die_middle} {
      lappend out_west $unit
    } else {
      lappend home_east $unit
    }
  }
  set ordered [concat [lsort -integer -decreasing -index 0 $out_west] [lsort -integer -index 0 $back] \
    [lsort -integer -decreasing -index 0 $home_east]]

  set net [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $ordered {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
      incr length
    }
  }

  # The scan output leaves the tie cell that held it low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "SCAN chain $chain ($strip strip): $length flops"
}

set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && [[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan flops on no chain: [lrange $open 0 9]"
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# SECOND PLACEMENT
global_placement -incremental -timing_driven -density $trial_placement_density

# The detailed placer would keep every other cell out of the strips' regions, port buffers and repeaters included,
# so the regions go once the stages stand in them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# DESIGN RULES
# Also builds the buffer trees of scan_en and the reset, and repeats the wires across the gap.
estimate_parasitics -placement
repair_design

global_connect
check_supplies
report_worst_slack -max
report_tns

run_hook global_place
save_stage
