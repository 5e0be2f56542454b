# SCAN CHAIN EDITS
# A chain is traced from its scan input, through buffers, delay cells and the inverter pairs of timing repair, to its
# scan output. A register joins the chain that is at most one register longer than the shortest, behind its nearest
# register there, never behind a synchronizer stage.

proc scan_successor {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      return [list $port $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm $net]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set next [scan_successor [$output getNet]]
      if {$next ne {}} {
        return $next
      }
    }
  }
  return {}
}

proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      lassign [scan_successor $net] sink
      if {$sink eq {}} {
        error "scan chain $chain ends without its scan output after [llength $flops] registers"
      }
      if {[string match scan_out* [$sink getName]]} break
      set flop [$sink getInst]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the chains with the register in place, and the nets whose pins changed.
proc insert_scan_flop {chains flop {skip {}}} {
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains { llength $flops }]]
  lassign [scan_centre $flop] x y
  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] > $shortest + 1} continue
    foreach neighbor $flops {
      if {[regexp $::synchronizer_pattern [$neighbor getName]] || [lsearch -exact $skip $neighbor] >= 0} continue
      lassign [scan_centre $neighbor] nx ny
      set cost [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $chain $neighbor]
        set best_cost $cost
      }
    }
  }
  lassign $best chain neighbor
  set output [[$flop findITerm Q] getNet]
  lassign [scan_successor [[$neighbor findITerm Q] getNet]] sink sink_net
  $sink disconnect
  $sink connect $output
  set scan_input [$flop findITerm SCD]
  set old_input [$scan_input getNet]
  if {$old_input ne "NULL"} {
    $scan_input disconnect
  }
  $scan_input connect $sink_net
  set flops [lindex $chains $chain]
  set position [lsearch -exact $flops $neighbor]
  lset chains $chain [linsert $flops [expr {$position + 1}] $flop]
  set touched [list $sink_net $output]
  if {$old_input ne "NULL"} {
    lappend touched $old_input
  }
  list $chains $touched
}
