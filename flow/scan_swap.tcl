source flow/common.tcl
source flow/settings.tcl

open_stage

# SCAN FLOPS
# Every flop takes its scan twin, with the enable on scan_en; the scan inputs are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $name]} continue
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] $instance_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect

set scan_cells [lmap {plain scan} $scan_flops { set scan }]
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ni $scan_cells && \
      [$master getName] ni $scan_exempt_cells} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
puts "SCAN $swapped flops swapped"

run_hook scan_swap
save_stage
