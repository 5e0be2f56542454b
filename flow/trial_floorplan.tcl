source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl

read_views
read_timing
read_verilog $::env(FLOW_IN)
link_design $design_top
read_constraints

# OUTLINE
# The die is the block with its margins, the north strip, and the gap and strip to the south. The block's corner and
# the core's edges fall on the row grid.
proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mdu [$block findInst $block_instance]
if {$mdu eq "NULL"} {
  error "no block instance $block_instance"
}
set mdu_master [$mdu getMaster]
set mdu_width [expr {[$mdu_master getWidth] / double($dbu)}]
set mdu_height [expr {[$mdu_master getHeight] / double($dbu)}]

set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set mdu_x [snap $west_margin $site_width $core_lx]
set mdu_y [snap [expr {$south_strip + $south_gap}] $row_height $core_ly]
set die_ux [expr {round(($mdu_x + $mdu_width + $east_margin) / $site_width) * $site_width}]
set core_ux [expr {$die_ux - $core_lx}]
set core_uy [snap [expr {$mdu_y + $mdu_height + $north_strip - $core_ly}] $row_height $core_ly]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "FLOORPLAN die %.2f x %.2f um, block at (%.2f, %.2f), north strip %.2f um, gap and south strip %.2f um" \
  $die_ux $die_uy $mdu_x $mdu_y [expr {$die_uy - $mdu_y - $mdu_height}] $mdu_y]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BLOCK
place_macro -macro_name $block_instance -location [list $mdu_x $mdu_y] -orientation R0 -exact
$mdu setPlacementStatus FIRM

# Rows cover the die outside the block and its halo, the gap included, so that repeaters can stand there.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# NORTH PINS
# Each north port stands at the die's edge straight over the block pin of its name, with that pin's shape.
set north_count 0
foreach mterm [$mdu_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box yMax] != [$mdu_master getHeight]} continue
  set name [$mterm getName]
  if {[$block findBTerm $name] eq "NULL"} {
    error "no top port for the block's north pin $name"
  }
  set x [expr {$mdu_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x [expr {$die_uy - [lindex $size 1] / 2.0}]] \
    -pin_size $size
  incr north_count
}
puts "FLOORPLAN $north_count north ports over the block's pins"

# SOUTH PINS
# West to east in the block's order, with the top's two scan chains after the block's, centred on the die.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south_pins {}
foreach name $south_pin_order {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend south_pins $name
    continue
  }
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "no port $name"
  }
  lappend south_pins {*}[bus_bits $name $width]
}
set position [snap [expr {($die_ux - ([llength $south_pins] - 1) * $south_pin_pitch) / 2.0}] $site_width 0]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list $position 0.36] -pin_size {0.2 0.72}
  set position [expr {$position + $south_pin_pitch}]
}

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

run_hook floorplan
save_stage
