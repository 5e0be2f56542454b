source flow/common.tcl
source flow/settings.tcl
source eco/signatures.tcl

read_timing
read_views
read_verilog $::env(ECO_NETLIST)
link_design $design_top
set block [ord::get_db_block]

# CELLS, PORTS AND SIGNATURES
# Written as Tcl for the ECO session, which holds the routed database.
set cells {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}
set ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  lappend ports [list [$port getName] [$port getIoType] [$net getName]]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  lappend signatures [$net getName] [net_signature $net]
}

set file [open $::env(ECO_OUT)/netlist.tcl w]
puts $file [list set eco_cells $cells]
puts $file [list set eco_ports $ports]
puts $file [list set eco_signatures $signatures]
close $file
puts "ECO netlist: [llength $cells] cells, [llength $ports] ports, [expr {[llength $signatures] / 2}] nets"
