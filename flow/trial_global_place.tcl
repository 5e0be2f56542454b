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
# strips) don't count. The port buffers join the same way once they are in.
proc join_strips {block} {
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
  foreach group [$block getGroups] {
    puts "STRIP [$group getName]: [llength [$group getInsts]] cells"
  }
  puts "STRIP [llength $loose] cells in neither strip: [lrange [lmap inst $loose { $inst getName }] 0 9]"
}
join_strips $block

# NORTH FEEDS
# The reset, test and scan enable inputs reach the fetch strip only round the block. Their loads in the strip hang
# on buffers fixed at the strip's ends, those of the eastern stages (bgi and bgo) at the east end and the rest at the
# west end, so that each net across is one wire between two cells, which repair repeats up a margin, and the fetch
# synchronizer is drawn to the west end.
set feed_row {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= [$mdu_box yMax] + $halo && ($feed_row eq {} || $row_y < [lindex [$feed_row getOrigin] 1])} {
    set feed_row $row
  }
}
set feed_width [[[ord::get_db] findMaster $feed_cell] getWidth]
set feed_x(west) [[$feed_row getBBox] xMin]
set feed_x(east) [expr {[[$feed_row getBBox] xMax] - $feed_width}]
set feed_y [[$feed_row getBBox] yMin]
foreach port $north_feeds {
  set net [[$block findBTerm $port] getNet]
  set loads(west) {}
  set loads(east) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "fetch"} continue
    set side [expr {[regexp $east_fetch_pattern [$inst getName]] ? "east" : "west"}]
    lappend loads($side) [$inst getName]/[[$iterm getMTerm] getName]
  }
  foreach side {west east} {
    if {![llength $loads($side)]} continue
    set feed [insert_buffer -buffer_cell $feed_cell -load_pins [get_pins $loads($side)] \
      -buffer_name north_feed_${side}_$port -net_name north_feed_${side}_$port]
    set feed [$block findInst [get_full_name $feed]]
    $feed setOrient [$feed_row getOrient]
    $feed setLocation $feed_x($side) $feed_y
    $feed setPlacementStatus FIRM
    set step [expr {$side eq "west" ? $feed_width : -$feed_width}]
    set feed_x($side) [expr {$feed_x($side) + $step}]
    puts "FEED $port: [llength $loads($side)] loads at the strip's $side end on [$feed getName]"
  }
}

# FIRST PLACEMENT
global_placement -timing_driven -density $trial_placement_density

# SCAN CHAINS
# The top's flops form two chains, split by stream and stitched by location, so that neither is longer than the
# block's longest: the cur and prv stages with the fetch synchronizer on one, the bgi and bgo stages and motion
# search's strip on the other. Synchronizer stages stay together, first then second.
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

# A part's flops as units, one a flop or one a synchronizer, each at its location.
proc chain_units {pattern} {
  set units {}
  set synchronizers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_cells} continue
    if {![regexp $pattern [$inst getName]]} continue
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
  return $units
}

# A strip's units in its southern and northern rows.
proc strip_halves {units strip} {
  set box [dict get $::strip_boxes $strip]
  set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set south {}
  set north {}
  foreach unit $units {
    if {[lindex $unit 1] >= $middle} {
      lappend north $unit
    } else {
      lappend south $unit
    }
  }
  list $south $north
}

set die_middle [expr {[[$block getDieArea] xMax] / 2}]

# The cur and prv chain starts and ends at the fetch strip's west end, where its scan ports' wires come up the west
# margin: out east along the southern rows and back west along the northern ones.
lassign [strip_halves [chain_units $stream_chain_patterns(cur_prv)] fetch] south north
set order(cur_prv) [concat [lsort -integer -index 0 $south] [lsort -integer -decreasing -index 0 $north]]

# The other chain leaves the south strip's middle, near its ports, westward along the southern rows and comes back
# east along the northern ones to the strip's east end, goes up the east margin to the bgi and bgo stages, west along
# their southern rows and back east along the northern ones, and returns down the east margin to its output port.
lassign [strip_halves [chain_units $stream_chain_patterns(search)] search] south north
set west_south {}
set rest {}
foreach unit $south {
  if {[lindex $unit 0] < $die_middle} {
    lappend west_south $unit
  } else {
    lappend rest $unit
  }
}
set rest [concat $rest $north]
set order(search) [concat [lsort -integer -decreasing -index 0 $west_south] [lsort -integer -index 0 $rest]]
lassign [strip_halves [chain_units $stream_chain_patterns(bgi_bgo)] fetch] south north
set order(bgi_bgo) [concat [lsort -integer -decreasing -index 0 $south] [lsort -integer -index 0 $north]]

foreach {chain parts} $stream_chains {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set counts {}
  foreach part $parts {
    set part_length 0
    foreach unit $order($part) {
      foreach inst [lrange $unit 2 end] {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        incr length
        incr part_length
      }
    }
    lappend counts "$part $part_length"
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
  puts "SCAN chain $chain: $length flops ([join $counts {, }])"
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
join_strips $block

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

source flow/trial_ready_trees.tcl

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
