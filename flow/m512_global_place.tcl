source flow/common.tcl
source flow/settings.tcl

open_stage
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNELS
# Each picture's channel is fenced for its own cells during global placement: the 130 read and select registers,
# the two read clock gates and the half select behind the registers. Every other cell is kept out, because the
# channel's mouth is the only way in or out of it, and it already carries the picture's 128 write bits and its 64
# selected read bits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round($macro_halo * $dbu)}]
set banks [find_banks]
dict for {key upper} $banks {
  lassign [split $key ,] picture half pair
  if {$pair} continue
  set lower [dict get $banks $picture,$half,1]
  set registers [channel_registers $upper $half]
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] $inst
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && ![[$cell getMaster] isSequential]} {
        dict set members [$cell getName] $cell
      }
    }
  }
  regexp {^(.*)\.g_half} [$upper getName] -> prefix
  foreach inst [$block getInsts] {
    if {[string first $prefix. [$inst getName]] == 0 && [[$inst getMaster] getName] in $scan_exempt_cells} {
      dict set members [$inst getName] $inst
    }
  }

  set name channel_$picture
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [[$upper getBBox] xMin] [expr {[[$lower getBBox] yMax] + $inset}] \
    [[$upper getBBox] xMax] [expr {[[$upper getBBox] yMin] - $inset}]
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts "CHANNEL $picture: [dict size $members] cells, [llength $registers] of them registers"
}

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

source flow/m512_scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# SECOND PLACEMENT
global_placement -incremental -timing_driven -density $placement_density

# The fences go before legalization, which would hold every other cell out of the channels, repair buffers and
# hold cells of the channel's own nets included.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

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
