source flow/common.tcl
source flow/settings.tcl

open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# NORTH PINS
# The streams keep the base's order, bit 0 at the west end of each bus and its valid and ready at the east end, but
# close up toward the centre column, so that few port nets run over a macro field to reach the logic.
set north_pins {}
foreach bus $north_buses {
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend north_pins "${bus}_data\[$bit\]"
  }
  lappend north_pins ${bus}_valid ${bus}_ready
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set position [expr {$middle - ([llength $north_pins] - 1) * $north_pin_pitch / 2.0}]
set position [expr {round($position / $site_width) * $site_width}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $position [expr {$die_uy - 0.36}]] \
    -force_to_die_boundary
  set position [expr {$position + $north_pin_pitch}]
}
puts [format "PINS %d north pins from x %.2f to %.2f um, %.2f um apart" [llength $north_pins] \
  [expr {$position - [llength $north_pins] * $north_pin_pitch}] [expr {$position - $north_pin_pitch}] $north_pin_pitch]

# STRIP OVER THE FIELDS
# No cell stands in the north strip over a field. Repair buffers placed there, halfway between the centre and a
# channel's far end, took their wires down the die's edge into the channel.
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set field_top 0.0
set field_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set field_top [expr {max($field_top, [$box yMax] / double($dbu))}]
  lappend field_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set west_edge [tcl::mathfunc::min {*}[lmap x $field_edges { expr {$x < ($core_lx + $core_ux) / 2 ? $x : $core_ux} }]]
set west_inner [tcl::mathfunc::max {*}[lmap x $field_edges { expr {$x < ($core_lx + $core_ux) / 2 ? $x : $core_lx} }]]
set east_inner [tcl::mathfunc::min {*}[lmap x $field_edges { expr {$x > ($core_lx + $core_ux) / 2 ? $x : $core_ux} }]]
set east_edge [tcl::mathfunc::max {*}[lmap x $field_edges { expr {$x > ($core_lx + $core_ux) / 2 ? $x : $core_lx} }]]
if {$field_strip_free} {
  create_blockage -region [list $west_edge $field_top $west_inner $core_uy]
  create_blockage -region [list $east_inner $field_top $east_edge $core_uy]
}
puts [format "BLOCKAGES north strip over the fields, x %.2f to %.2f and %.2f to %.2f um, y %.2f to %.2f um" \
  $west_edge $west_inner $east_inner $east_edge $field_top $core_uy]

save_stage
