# READY TREES
# Each ready that the block drives reaches its stage's data registers through a few gates, and the registers lie
# along the strip over the block's pins, up to 700 um from the ready's pin. Buffered for load alone, that fanout ends
# as one buffer after another along the row. So the buffers in each ready's cone are taken out, and every wide net of
# the cone gets a tree by location: loads in runs of at most eight along x, a buffer at the middle of each run, and so
# on up to the net's driver.
proc ready_cone {net} {
  set nets {}
  set buffers {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {$current in $nets} continue
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  list $nets [lsort -unique $buffers]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc build_tree {net name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[iterm_xy $iterm] [sta::find_pin [$iterm getName]]]
    }
  }
  set level 0
  set added 0
  while {[llength $loads] > $::ready_tree_fanout} {
    set loads [lsort -integer -index 0 $loads]
    set runs [expr {([llength $loads] + $::ready_tree_fanout - 1) / $::ready_tree_fanout}]
    set size [expr {double([llength $loads]) / $runs}]
    set next {}
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $loads [expr {round($run * $size)}] [expr {round(($run + 1) * $size) - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set cell [expr {$level ? $::ready_tree_trunk_cell : $::ready_tree_leaf_cell}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap member $members { lindex $member 2 }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_$level -net_name ${name}_$level]
      lappend next [list $x $y [sta::find_pin [get_full_name $buffer]/A]]
      incr added
    }
    set loads $next
    incr level
  }
  list $level $added
}

set block [ord::get_db_block]
foreach pin $ready_tree_pins {
  set net [[$block findInst $block_instance] findITerm $pin]
  set net [$net getNet]
  lassign [ready_cone $net] nets removed
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  lassign [ready_cone $net] nets buffers
  if {[llength $buffers]} {
    error "ready tree $pin: [llength $buffers] buffers are still in the cone"
  }
  set trees {}
  set index 0
  foreach cone_net $nets {
    set count 0
    foreach iterm [$cone_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    if {$count <= $ready_tree_fanout} continue
    lassign [build_tree $cone_net ready_tree_${pin}_$index] levels added
    lappend trees "$count loads, $levels levels, $added buffers"
    incr index
  }
  puts "READY TREE $pin: [llength $nets] nets in the cone, [llength $removed] buffers taken out; trees: [join $trees {; }]"
}
