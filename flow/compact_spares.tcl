source flow/common.tcl
source flow/settings.tcl
source flow/scan_chains.tcl

open_stage
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OBSTACLES
# No cluster stands on a macro with its halo, inside a macro field or under a placement blockage, which keeps the
# channels free.
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set fields {}
dict for {key bank} [find_banks] {
  set box [$bank getBBox]
  set side [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  if {![dict exists $fields $side]} {
    dict set fields $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $fields $side] x0 y0 x1 y1
  dict set fields $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lappend obstacles {*}[dict values $fields]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# GRID
# Each grid cell counts the registers that global placement put in it, and those of the units that a change is likely
# to touch.
set pitch_x [expr {$spare_pitch_sites * $site_width}]
set pitch_y [expr {$spare_pitch_rows * $row_height}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch_x}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch_y}]
set registers {}
set likely {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  lassign [scan_centre $inst] x y
  set key [expr {($x - [$core xMin]) / $pitch_x}],[expr {($y - [$core yMin]) / $pitch_y}]
  dict incr registers $key
  if {[regexp $spare_leaf_pattern [$inst getName]]} {
    dict incr likely $key
  }
}

set clusters {}
set dense 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}]
    set y [expr {[$core yMin] + $row * $pitch_y + $pitch_y / 2}]
    set reach [expr {$spare_cluster_reach * [$block getDbUnitsPerMicron]}]
    if {[overlaps [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] $obstacles]} continue
    set count [expr {[dict exists $registers $column,$row] ? [dict get $registers $column,$row] : 0}]
    if {$count < $spare_min_registers} continue
    set unit_count [expr {[dict exists $likely $column,$row] ? [dict get $likely $column,$row] : 0}]
    if {2 * $unit_count >= $count} {
      incr dense
    } elseif {$column % 2 || $row % 2} {
      continue
    }
    lappend clusters [list $x $y]
  }
}
puts "SPARES [llength $clusters] clusters, $dense in the units of likely changes"

# CLOCK, RESET AND SCAN ENABLE
# A spare flop takes the clock before the tree is built, and the nearest net of the reset and scan enable trees that
# has fewer loads than the fanout limit. Only the synchronized reset serves: the synchronizer's own reset nets carry
# the raw port.
set clock_net [[$block findBTerm clk] getNet]
set reset_nets {}
set enable_nets {}
set raw_reset_nets {}
foreach inst [$block getInsts] {
  if {[regexp $synchronizer_pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    dict set raw_reset_nets [[$inst findITerm RESET_B] getNet] 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_flop || [regexp $synchronizer_pattern [$inst getName]]} continue
  set reset [[$inst findITerm RESET_B] getNet]
  if {[dict exists $raw_reset_nets $reset]} continue
  set driver [expr {$reset eq "NULL" ? "NULL" : [$reset getFirstOutput]}]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict set reset_nets $reset 1
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL" && [$enable getFirstOutput] ne "NULL"} {
    dict set enable_nets $enable 1
  }
}
set reset_nets [dict keys $reset_nets]
set enable_nets [dict keys $enable_nets]

proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    lassign [scan_centre [[$net getFirstOutput] getInst]] nx ny
    set cost [expr {abs($nx - $x) + abs($ny - $y)}]
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads >= $::clock_leaf_sinks} {
      incr cost 1000000000
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# CLUSTERS
# A cluster's cells stand side by side in the row through its grid point, centred on it, for legalization to settle.
set spare_cells {}
set spare_flops {}
set tie_nets {}
set index 0
foreach point $clusters {
  lassign $point x y
  set prefix spare_c[format %03d $index]
  set masters {}
  foreach {master count} $spare_gates {
    lappend masters {*}[lrepeat $count $master]
  }
  foreach turn $spare_turns {
    lappend masters [lindex $turn [expr {$index % [llength $turn]}]]
  }
  lappend masters $spare_flop
  set width 0
  foreach master $masters {
    incr width [[$db findMaster $master] getWidth]
  }
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set row_orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      set row_orient [$row getOrient]
    }
  }
  set cursor [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]

  set ties {}
  set tie_loads $spare_tie_loads
  set counts {}
  foreach master $masters {
    set function [regsub {^sg13g2_} $master {}]
    dict incr counts $function
    set name ${prefix}_${function}_[dict get $counts $function]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $row_orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    lappend spare_cells $inst

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$master eq $spare_flop && $pin ne "D"} continue
      if {$tie_loads == $spare_tie_loads} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tielo_[llength $ties]]
        $tie setOrient $row_orient
        $tie setLocation $cursor $row_y
        $tie setPlacementStatus PLACED
        incr cursor [[$tie getMaster] getWidth]
        set tie_net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
        [$tie findITerm L_LO] connect $tie_net
        lappend ties $tie
        lappend tie_nets $tie_net
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if {$master eq $spare_flop} {
      lappend spare_flops $inst
      set output [odb::dbNet_create $block ${name}_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect [nearest_net $reset_nets $x $y]
      [$inst findITerm SCE] connect [nearest_net $enable_nets $x $y]
    }
  }
  lappend spare_cells {*}$ties
  incr index
}

# SCAN CHAINS
set chains [trace_scan_chains]
puts "SPARES scan chains before: [lmap flops $chains { llength $flops }]"
foreach flop $spare_flops {
  lassign [insert_scan_flop $chains $flop $spare_flops] chains
}
puts "SPARES scan chains after: [lmap flops $chains { llength $flops }]"

# REPAIR GUARD
# Repair must neither size a spare gate nor buffer a tie net. Flops stay free, as the tree builder stops on a
# don't-touch sink.
foreach inst $spare_cells {
  if {[lsearch -exact $spare_flops $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set area 0
set counts {}
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  dict incr counts [$master getName]
}
puts "SPARES [llength $spare_cells] cells, [format %.0f $area] um2"
dict for {master count} $counts {
  puts "SPARES   $master $count"
}

global_connect
check_supplies
run_hook compact_spares
save_stage
