source flow/common.tcl
source flow/settings.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
global_route -start_incremental

# PORT BUFFERS
# Every input that switches must reach its logic through one buffer at the port. Port buffering in global placement
# left some inputs without one, and repair later buffered all but a few. The clock and the test pins, which case
# analysis holds in both modes, keep their own trees.
set held_ports {clk test_mode}
set added {}
set touched {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $held_ports} continue
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $antenna_cell} continue
    lappend loads $iterm
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      incr buffered
    }
  }
  if {[llength $loads] == 1 && $buffered == 1} continue
  set name [$port getName]
  set suffix [regsub -all {\W} $name _]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 \
    -load_pins [get_pins [lmap iterm $loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]] \
    -buffer_name port_buffer_$suffix -net_name port_net_$suffix]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend added $buffer
  dict set touched [$net getName] 1
  dict set touched [[[$buffer findITerm X] getNet] getName] 1
  puts "ECO port $name: buffer [$buffer getName] before [llength $loads] loads"
}
puts "ECO port buffers added: [llength $added]"

# LEGALIZATION
# Only the new cells move.
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit
check_antennas

run_hook detail_route
save_stage
