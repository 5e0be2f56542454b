source flow/common.tcl
source flow/settings.tcl

read_views
read_timing
read_verilog $::env(FLOW_IN)
link_design $design_top
read_constraints

# OUTLINE
# The core is the 2:1 rectangle in which the synthesized cells and the seven macros take the floorplan utilization.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set core_height [expr {sqrt(($cell_area + $macro_area) / $floorplan_utilization / 2.0)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
puts [format "FLOORPLAN cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "FLOORPLAN die %.2f x %.2f um, %.0f um2, core aspect %.3f" $die_ux $die_uy [expr {$die_ux * $die_uy}] \
  [expr {$core_width / $core_height}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PICTURE MACROS
# A picture's two macros face each other across its channel: pixel half 0 above in R0 with its pins down, half 1
# below in MX with its pins up, so that the read registers and the half select of each bit stand between its two
# pins. The west field holds its channels from the north strip down, the east field likewise.
proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
set channel_pitch [expr {2 * $bank_height + $channel_width + $pair_gap}]
set banks [find_banks]

set field_x(west) $core_lx
set field_x(east) [snap [expr {$core_ux - $bank_width}] $site_width $core_lx]
if {$field_x(east) + $bank_width > $core_ux} {
  set field_x(east) [expr {$field_x(east) - $site_width}]
}
foreach side {west east} {
  set channels [set ${side}_channels]
  for {set index 0} {$index < [llength $channels]} {incr index} {
    set picture [lindex $channels $index]
    set upper_y [snap [expr {$core_uy - $north_strip - $index * $channel_pitch - $bank_height}] $row_height $core_ly]
    set lower_y [snap [expr {$upper_y - $channel_width - $bank_height}] $row_height $core_ly]
    set upper [dict get $banks $picture,0,0]
    set lower [dict get $banks $picture,0,1]
    place_macro -macro_name [$upper getName] -location [list $field_x($side) $upper_y] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $field_x($side) $lower_y] -orientation MX -exact
    set mouth [expr {$side eq "west" ? $field_x($side) + $bank_width : $field_x($side)}]
    puts [format "FLOORPLAN channel %s %s: %s over %s, %.2f um wide, y %.2f to %.2f um, mouth at x %.2f um" $side \
      $picture [$upper getName] [$lower getName] [expr {$upper_y - $lower_y - $bank_height}] \
      [expr {$lower_y + $bank_height}] $upper_y $mouth]

    # Nothing is placed in the gap between this pair and the next one down.
    if {$index + 1 < [llength $channels]} {
      create_blockage -region [list $field_x($side) [expr {$lower_y - $pair_gap}] \
        [expr {$field_x($side) + $bank_width}] $lower_y]
    }
  }
}

# NEIGHBOR SRAM
set neighbor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $neighbor_master} {
    lappend neighbor $inst
  }
}
if {[llength $neighbor] != 1} {
  error "expected one neighbor SRAM, found [llength $neighbor]"
}
set neighbor_width [expr {[[$neighbor getMaster] getWidth] / double($dbu)}]
set neighbor_x [snap [expr {($core_lx + $core_ux - $neighbor_width) / 2.0}] $site_width $core_lx]
set neighbor_y [snap [expr {$core_ly + $neighbor_lift}] $row_height $core_ly]
place_macro -macro_name [$neighbor getName] -location [list $neighbor_x $neighbor_y] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "FLOORPLAN centre column x %.2f to %.2f um" [expr {$core_lx + $bank_width}] $field_x(east)]

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# NORTH STRIP OVER THE FIELDS
# No cell stands in the strip over a field. No pin stands there either, and a cell there could reach a channel's far
# end only down the die's edge.
set field_top [tcl::mathfunc::max {*}[lmap {key inst} $banks { expr {[[$inst getBBox] yMax] / double($dbu)} }]]
foreach side {west east} {
  create_blockage -region [list $field_x($side) $field_top [expr {$field_x($side) + $bank_width}] $core_uy]
}

# PINS
# North edge, west to east: cur, prv, bgi, bgo, each bus bit 0 first, then its valid and ready. The pins close up
# about the middle over the centre column, so that no port net runs over a field to reach the logic.
set north_pins {}
foreach bus $north_buses {
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend north_pins "${bus}_data\[$bit\]"
  }
  lappend north_pins ${bus}_valid ${bus}_ready
}
set position [snap [expr {($core_lx + $core_ux - ([llength $north_pins] - 1) * $north_pin_pitch) / 2.0}] $site_width 0]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $position [expr {$die_uy - 0.36}]] -force_to_die_boundary
  set position [expr {$position + $north_pin_pitch}]
}
puts [format "PINS %d north pins from x %.2f to %.2f um, %.2f um apart" [llength $north_pins] \
  [expr {$position - [llength $north_pins] * $north_pin_pitch}] [expr {$position - $north_pin_pitch}] $north_pin_pitch]

# South edge, west to east, centred.
set south_pins {}
foreach name $south_pins_lead {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend south_pins $name
    continue
  }
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    lappend south_pins "$name\[$width\]"
    incr width
  }
  if {$width == 0} {
    error "no port $name"
  }
}
set position [expr {($core_lx + $core_ux - ([llength $south_pins] - 1) * $south_pin_pitch) / 2.0}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list [snap $position $site_width 0] 0.36] \
    -force_to_die_boundary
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
