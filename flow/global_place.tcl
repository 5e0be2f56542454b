source flow/common.tcl
source flow/settings.tcl

open_stage
check_macros
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNEL REGISTERS
# Each routing channel's select register and read register bits are fenced into it, between the pins of the two
# banks that they serve, so that A_DOUT stays short. Other cells may share the channel. The region stops short of
# the channel's ends, as legalization pushes cells at its mouth out of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round($macro_halo * $dbu)}]
set end_inset [expr {round($channel_end_inset * $dbu)}]
set banks [find_banks]
dict for {key upper} $banks {
  lassign [split $key ,] picture half pair
  if {$pair} continue
  set lower [dict get $banks $picture,$half,1]
  set name channel_${picture}_$half
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[[$upper getBBox] xMin] + $end_inset}] [expr {[[$lower getBBox] yMax] + $inset}] \
    [expr {[[$upper getBBox] xMax] - $end_inset}] [expr {[[$upper getBBox] yMin] - $inset}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [channel_registers $upper $half] {
    $group addInst $inst
  }
}

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# SECOND PLACEMENT
# Placement goes on from where the cells stand, with the chains' wires and the port buffers.
global_placement -incremental -timing_driven -density $placement_density

# The detailed placer would treat the channel regions as fences for every other cell and push the pair selects
# out of the channels, so the regions go once the registers stand in them.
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
