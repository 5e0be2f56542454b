source flow/common.tcl
source flow/settings.tcl
source flow/scan_chains.tcl
source eco/signatures.tcl

open_corner_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set eco_out $::env(ECO_OUT)
source $eco_out/netlist.tcl

# BASE STATE
# Masters and places of the routed compact. A metal-only change must leave every one of them as it is.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# An input port's own net is left out, so that a new load joins the net behind its port buffer.
set base_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [lmap port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { set port } else continue }]]} continue
  dict lappend base_nets [net_signature $net] $net
}

# SPARES
# A spare gate is free while its output is open, a spare flop while its data input is on a tie net.
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[is_tie [$inst getMaster]]} continue
  if {[[$inst getMaster] isSequential]} {
    set master $spare_flop
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![is_tie [[[$data getFirstOutput] getInst] getMaster]]} continue
  } else {
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$output eq {}} {
      set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
      if {![is_tie [[[[$input getNet] getFirstOutput] getInst] getMaster]]} continue
    } elseif {[$output getNet] ne "NULL"} continue
  }
  dict lappend free_spares $master $inst
}
puts "ECO free spares: [join [lmap {master insts} $free_spares { format "%s %d" $master [llength $insts] }] {, }]"

# PATCHED NETLIST
foreach cell $eco_cells {
  lassign $cell name master pins
  set new_cell($name) [list $master $pins]
  set master [$db findMaster $master]
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      set new_driver($net) [list $name $pin]
    }
  }
  if {[is_source $master] && ![$master isBlock]} {
    set base_register([register_name $name]) {}
  }
}
array set new_signature $eco_signatures
foreach inst [$block getInsts] {
  if {[is_source [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
    set base_register([register_name [$inst getName]]) $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  if {$from eq {} || $to eq {}} {
    return 0
  }
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Of the base nets with one function, the nearest to the load that can take another input under the fanout limit.
proc nearest_net {nets location} {
  set best {}
  foreach net $nets {
    set cost [distance [net_location $net] $location]
    if {[load_count $net] >= $::clock_leaf_sinks} {
      incr cost 100000000
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# ECO B changes the foreground count, the flag and record bit 39; every other changed endpoint belongs to ECO A.
proc endpoint_eco {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {sum_foreground|foreground_count|mostly_foreground|_record\[39\]} $name]} {
    return B
  }
  return A
}

# CONE OF THE CHANGE
# A net of the patched netlist becomes the base net of equal function, or an inverter on its complement, or else a
# new cell whose inputs are resolved in turn. A rare net is always built, because two different rare conditions can
# look alike on random patterns. Cells are only recorded here; spares are chosen once the whole cone is known.
set cells {}
set cell_index 0
set current_eco A
set match_file [open $out/eco_matches.tsv w]

proc new_cell {master output_pin inputs register} {
  set cell eco_cell_[incr ::cell_index]
  dict set ::cells $cell [dict create master $master output $output_pin inputs $inputs register $register \
    eco $::current_eco]
  return $cell
}

# Base nets behind a splice point are never used in its patched cone, which would close a loop through it.
set forbidden {}
proc allowed_nets {signature} {
  if {![dict exists $::base_nets $signature]} {
    return {}
  }
  lmap net [dict get $::base_nets $signature] { if {[dict exists $::forbidden $net]} continue else { set net } }
}

proc resolve {net} {
  if {[info exists ::resolved($net)]} {
    return $::resolved($net)
  }
  set signature $::new_signature($net)
  set complement [expr {~$signature & $::signature_mask}]
  set plain [expr {![is_rare $signature]}]
  set equals [expr {$plain ? [allowed_nets $signature] : {}}]
  if {[llength $equals]} {
    puts $::match_file "$net\tequal"
    return [set ::resolved($net) [list base $equals]]
  }
  set complements [expr {$plain ? [allowed_nets $complement] : {}}]
  if {[llength $complements]} {
    set cell [new_cell $::spare_inverter Y {} {}]
    set ::resolved($net) [list cell $cell]
    dict set ::cells $cell inputs [list A [list base $complements]]
    return $::resolved($net)
  }
  if {![info exists ::new_driver($net)]} {
    error "net $net of the patched netlist has no driver and no equal in the compact"
  }
  lassign $::new_driver($net) name pin
  lassign $::new_cell($name) master pins
  set register [expr {[is_source [$::db findMaster $master]] ? [register_name $name] : {}}]
  if {$register ne {} && [[$::db findMaster $master] isBlock]} {
    error "SRAM output $name/$pin has no equal in the compact"
  }
  set cell [new_cell $master $pin {} $register]
  set ::resolved($net) [list cell $cell]
  set inputs {}
  foreach {input input_net} $pins {
    if {$input eq $pin || $input eq "CLK"} continue
    lappend inputs $input [resolve $input_net]
  }
  dict set ::cells $cell inputs $inputs
  return $::resolved($net)
}
set spare_inverter sg13g2_inv_2
set splice_tries 3
set refine_passes 3

# CHANGED ENDPOINTS
# Register and SRAM inputs (the clocks aside) and output ports (the scan outputs aside) whose function differs
# from the compact's.
set changed_endpoints {}
foreach name [lsort [array names new_cell]] {
  lassign $new_cell($name) master pins
  set master [$db findMaster $master]
  if {![is_source $master]} continue
  if {[$master isBlock]} {
    set base [$block findInst $name]
  } else {
    set base $base_register([register_name $name])
  }
  if {$base eq {}} continue
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "INPUT" || $pin in {CLK A_CLK B_CLK}} continue
    set iterm [$base findITerm $pin]
    if {$new_signature($net) == [net_signature [$iterm getNet]]} continue
    lappend changed_endpoints [list iterm $iterm $net [endpoint_eco [$base getName]]]
  }
}
foreach port $eco_ports {
  lassign $port name direction net
  if {$direction ne "OUTPUT" || [string match scan_out* $name]} continue
  set base [$block findBTerm $name]
  if {$new_signature($net) == [net_signature [$base getNet]]} continue
  lappend changed_endpoints [list port $base $net [endpoint_eco $name]]
}
puts "ECO changed endpoints: [llength $changed_endpoints]"

# SPLICE POINTS
# Where the change alters one signal deep in a cone, as ECO A alters the stop decision of the walk, copying the whole
# cone up to its registers would rebuild the next-node logic from spares. Instead the base net whose function the
# patched netlist alters is found, and only its loads move to the patched function. A candidate pairs an unmatched
# patched net with the base net nearest to it in signature; it is kept if putting the patched function on the base
# net gives every register and port behind it the patched function, the changed ones and the unchanged alike.
proc base_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout_cone {net} {
  set cone [dict create $net 1]
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ends [list port $port]
      }
    }
    foreach iterm [base_loads $current] {
      set inst [$iterm getInst]
      if {[is_source [$inst getMaster]]} {
        lappend ends [list iterm $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {![dict exists $cone $next]} {
          dict set cone $next 1
          lappend queue $next
        }
      }
    }
    if {[dict size $cone] > $::splice_cone_limit} {
      return {}
    }
  }
  list $cone $ends
}

proc substituted_signature {net} {
  if {[info exists ::substituted($net)]} {
    return $::substituted($net)
  }
  if {![dict exists $::splice_cone $net]} {
    return [net_signature $net]
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set function [cell_function [$inst getMaster] [[$driver getMTerm] getName]]
  set values {}
  foreach input $::cell_inputs($function) {
    lappend values [substituted_signature [[$inst findITerm $input] getNet]]
  }
  set ::substituted($net) [$function {*}$values]
}

proc popcount {value} {
  regexp -all 1 [format %llb $value]
}

set target {}
foreach endpoint $changed_endpoints {
  lassign $endpoint kind object net
  dict set target $object $new_signature($net)
}

# Unmatched nets of the patched netlist behind the changed endpoints, and base nets behind them in the compact.
set unmatched {}
set queue [lmap endpoint $changed_endpoints { lindex $endpoint 2 }]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set patched_value $new_signature($net)
  if {![is_rare $patched_value] && [dict exists $base_nets $patched_value]} continue
  if {![info exists new_driver($net)]} continue
  lassign $new_driver($net) name pin
  lassign $new_cell($name) master pins
  if {[is_source [$db findMaster $master]]} continue
  lappend unmatched $net
  foreach {input input_net} $pins {
    if {$input ne $pin} {
      lappend queue $input_net
    }
  }
}
set candidates {}
set queue [lmap endpoint $changed_endpoints { expr {[lindex $endpoint 0] eq "iterm" ? [[lindex $endpoint 1] getNet] : [[lindex $endpoint 1] getNet]} }]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_source [[$driver getInst] getMaster]] || [is_tie [[$driver getInst] getMaster]]} continue
  lappend candidates $net
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
}
puts "ECO splice search: [llength $unmatched] unmatched patched nets, [llength $candidates] base nets behind the changed endpoints"

set splice_cone_limit 4000
set splices {}
set fixed {}
foreach net $unmatched {
  set patched_value $new_signature($net)
  set ranked {}
  foreach base $candidates {
    lappend ranked [list $base [popcount [expr {$patched_value ^ [net_signature $base]}]]]
  }
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 $splice_tries] {
    lassign $entry base distance
    set result [fanout_cone $base]
    if {$result eq {}} continue
    lassign $result splice_cone ends
    array unset substituted
    set substituted($base) $patched_value
    set good 1
    set fixes {}
    foreach end $ends {
      lassign $end kind object
      set value [substituted_signature [$object getNet]]
      if {[dict exists $target $object]} {
        if {$value != [dict get $target $object]} {
          set good 0
          break
        }
        lappend fixes $object
      } elseif {$value != [net_signature [$object getNet]]} {
        set good 0
        break
      }
    }
    if {$good && [llength $fixes]} {
      lappend splices [list $net $base [lsort -unique $fixes] $distance]
    }
  }
}
# The splice that mends the most endpoints goes first, and of equals the one whose patched net has the most
# unmatched nets behind it, since that is the latest point of the change.
set chosen_splices {}
while 1 {
  set best {}
  foreach splice $splices {
    lassign $splice net base fixes
    set open [lmap object $fixes { if {[dict exists $fixed $object]} continue else { set object } }]
    if {[llength $open] == 0} continue
    if {$best eq {} || [llength $open] > $best_count} {
      set best $splice
      set best_count [llength $open]
    }
  }
  if {$best eq {}} break
  lassign $best net base fixes
  foreach object $fixes {
    dict set fixed $object 1
  }
  lappend chosen_splices $best
  puts "ECO splice: [$base getName] takes the patched net $net, [llength $fixes] endpoints mended"
}

set current_eco A
set endpoints {}
foreach splice $chosen_splices {
  lassign $splice net base fixes
  set forbidden [dict merge $forbidden [lindex [fanout_cone $base] 0]]
}
foreach splice $chosen_splices {
  lassign $splice net base fixes
  set current_eco [lindex [lsearch -inline -index 1 $changed_endpoints [lindex $fixes 0]] 3]
  lappend endpoints [list splice $base [resolve $net] $current_eco [base_loads $base]]
}
foreach endpoint $changed_endpoints {
  lassign $endpoint kind object net current_eco
  if {[dict exists $fixed $object]} continue
  lappend endpoints [list $kind $object [resolve $net] $current_eco]
}

# New registers that no changed endpoint reads are still built, as the patched netlist keeps them.
foreach name [lsort [array names base_register]] {
  if {$base_register($name) ne {}} continue
  foreach cell $eco_cells {
    lassign $cell cell_name master pins
    if {[register_name $cell_name] ne $name} continue
    set current_eco [endpoint_eco $cell_name]
    foreach {pin net} $pins {
      if {$pin in {Q Q_N}} {
        resolve $net
      }
    }
  }
}
close $match_file
dict for {cell record} $cells {
  dict incr cell_counts [dict get $record master]
}
puts "ECO cells of the change: [dict size $cells] ([join [lmap {master count} $cell_counts { format "%s %d" $master $count }] {, }])"

# SPARE CHOICE
# Each cell's place is the mean of the fixed pins that it connects to and of its neighbours in the cone, found in
# rounds. Cells then take the free spare of their master nearest to that place, those on the longest chains of new
# cells first, and of equals those with the longest connections to fixed pins.
proc base_points {ref} {
  lassign $ref kind value
  if {$kind ne "base"} {
    return {}
  }
  set location [net_location [nearest_net $value {}]]
  expr {$location eq {} ? {} : [list $location]}
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set fixed_points {}
set neighbours {}
dict for {cell record} $cells {
  dict set fixed_points $cell {}
  dict set neighbours $cell {}
}
dict for {cell record} $cells {
  foreach {pin ref} [dict get $record inputs] {
    lassign $ref kind value
    if {$kind eq "cell"} {
      dict lappend neighbours $cell $value
      dict lappend neighbours $value $cell
    } else {
      dict set fixed_points $cell [concat [dict get $fixed_points $cell] [base_points $ref]]
    }
  }
}
foreach endpoint $endpoints {
  lassign $endpoint kind object ref current_eco loads
  lassign $ref ref_kind cell
  if {$ref_kind ne "cell"} continue
  if {$kind eq "splice"} {
    set point [mean [lmap iterm $loads { centre [$iterm getInst] }]]
  } elseif {$kind eq "iterm"} {
    set point [centre [$object getInst]]
  } else {
    set box [$object getBBox]
    set point [list [$box xMin] [$box yMin]]
  }
  dict set fixed_points $cell [concat [dict get $fixed_points $cell] [list $point]]
}


set location {}
dict for {cell points} $fixed_points {
  dict set location $cell [expr {[llength $points] ? [mean $points] : {}}]
}
for {set round 0} {$round < 12} {incr round} {
  dict for {cell points} $fixed_points {
    foreach neighbour [dict get $neighbours $cell] {
      if {[dict get $location $neighbour] ne {}} {
        lappend points [dict get $location $neighbour]
      }
    }
    if {[llength $points]} {
      dict set location $cell [mean $points]
    }
  }
}

# Criticality: the number of new cells on the longest chain of new cells through a cell.
proc chain_depth {cell direction} {
  if {[info exists ::chain($direction,$cell)]} {
    return $::chain($direction,$cell)
  }
  set ::chain($direction,$cell) 0
  set depth 0
  if {$direction eq "in"} {
    foreach {pin ref} [dict get $::cells $cell inputs] {
      lassign $ref kind value
      if {$kind eq "cell" && [dict get $::cells $value register] eq {}} {
        set depth [expr {max($depth, [chain_depth $value in] + 1)}]
      }
    }
  } else {
    foreach neighbour [dict get $::fanout_cells $cell] {
      if {[dict get $::cells $neighbour register] eq {}} {
        set depth [expr {max($depth, [chain_depth $neighbour out] + 1)}]
      }
    }
  }
  set ::chain($direction,$cell) $depth
}
set fanout_cells {}
dict for {cell record} $cells {
  dict set fanout_cells $cell {}
}
dict for {cell record} $cells {
  foreach {pin ref} [dict get $record inputs] {
    lassign $ref kind value
    if {$kind eq "cell"} {
      dict lappend fanout_cells $value $cell
    }
  }
}

set order {}
dict for {cell points} $fixed_points {
  set spread 0
  set place [dict get $location $cell]
  foreach point $points {
    set spread [expr {max($spread, [distance $point $place])}]
  }
  set depth [expr {[chain_depth $cell in] + [chain_depth $cell out]}]
  lappend order [list $cell [expr {$depth * 100000000 + $spread}]]
}
set chosen {}
set used_spares {}
proc take_spare {master place} {
  if {![dict exists $::free_spares $master] || [llength [dict get $::free_spares $master]] == 0} {
    error "no free spare $master is left for ECO $::current_eco"
  }
  set best {}
  foreach spare [dict get $::free_spares $master] {
    set cost [distance [centre $spare] $place]
    if {$best eq {} || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
  lappend ::used_spares [list $best $::current_eco $best_cost]
  return $best
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set cell [lindex $entry 0]
  set master [dict get $cells $cell master]
  if {[dict get $cells $cell register] ne {}} {
    set master $spare_flop
  }
  set current_eco [dict get $cells $cell eco]
  dict set chosen $cell [take_spare $master [dict get $location $cell]]
}

# REFINEMENT
# A cell's first spare is chosen before its neighbours have theirs. In a few passes, the cells of the longest chains
# first, a cell moves to a free spare of its master if that shortens the wires to its fixed pins and to the spares
# that its neighbours took.
proc connection_cost {cell spare} {
  set place [centre $spare]
  set cost 0
  foreach point [dict get $::fixed_points $cell] {
    incr cost [distance $point $place]
  }
  foreach neighbour [dict get $::neighbours $cell] {
    incr cost [distance [centre [dict get $::chosen $neighbour]] $place]
  }
  return $cost
}
set refined 0
for {set pass 0} {$pass < $refine_passes} {incr pass} {
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set cell [lindex $entry 0]
    set current [dict get $chosen $cell]
    set master [expr {[dict get $cells $cell register] ne {} ? $spare_flop : [dict get $cells $cell master]}]
    set best $current
    set best_cost [connection_cost $cell $current]
    foreach spare [dict get $free_spares $master] {
      set cost [connection_cost $cell $spare]
      if {$cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    if {$best eq $current} continue
    dict set free_spares $master [concat [lsearch -all -inline -not -exact [dict get $free_spares $master] $best] \
      [list $current]]
    dict set chosen $cell $best
    incr refined
  }
}
set used_spares [lmap entry $used_spares {
  lassign $entry spare eco cost
  set cell [lindex [lsearch -inline -index 1 [lmap {cell spare_inst} $chosen { list $cell $spare_inst }] $spare] 0]
  if {$cell eq {}} {
    set entry
  } else {
    list [dict get $chosen $cell] $eco [distance [centre [dict get $chosen $cell]] [dict get $location $cell]]
  }
}]
puts "ECO refinement: $refined moves to nearer spares in $refine_passes passes"

# REWIRING
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] [list $::current_eco]
  }
}

# Spares, their ties and tie nets are don't-touch against repair. The change lifts the mark around each connection
# and sets it again, so that later repair still leaves them alone.
proc with_touch {objects script} {
  set held [lmap object $objects { if {$object ne "NULL" && [$object isDoNotTouch]} { set object } else continue }]
  foreach object $held {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  with_touch [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  return $old
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A cell's output net: a spare flop keeps its own, which already carries the scan chain.
set output_net {}
dict for {cell spare} $chosen {
  set current_eco [dict get $cells $cell eco]
  if {[dict get $cells $cell register] ne {}} {
    dict set output_net $cell [[$spare findITerm Q] getNet]
  } else {
    set net [odb::dbNet_create $block eco_net_[regsub {^eco_cell_} $cell {}]]
    with_touch [list $spare] {
      [output_term $spare] connect $net
    }
    touch $net
    dict set output_net $cell $net
  }
}

proc reference_net {ref location} {
  lassign $ref kind value
  if {$kind eq "cell"} {
    return [dict get $::output_net $value]
  }
  net_with_room $value $location
}

# FANOUT
# A base net that already drives the fanout limit takes a spare buffer near the new load. The buffer's input joins the
# net, and the net's loads nearest the buffer move behind it until the net is back at the limit.
set split_nets {}
proc net_with_room {nets location} {
  set key [[lindex $nets 0] getName]
  if {[dict exists $::split_nets $key]} {
    lappend nets {*}[dict get $::split_nets $key]
  }
  set net [nearest_net $nets $location]
  if {[load_count $net] < $::clock_leaf_sinks} {
    return $net
  }
  set buffer [take_spare $::spare_buffer $location]
  set output [odb::dbNet_create $::block eco_fanout_[incr ::cell_index]]
  with_touch [list $buffer] {
    [output_term $buffer] connect $output
  }
  touch $output
  connect [$buffer findITerm A] $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    lappend loads [list $iterm [distance [centre [$iterm getInst]] [centre $buffer]]]
  }
  set moves [expr {[load_count $net] - $::clock_leaf_sinks + 1}]
  foreach entry [lrange [lsort -integer -index 1 $loads] 0 [expr {$moves - 1}]] {
    connect [lindex $entry 0] $output
  }
  dict lappend ::split_nets $key $output
  puts "ECO fanout: [$net getName] split by [$buffer getName], $moves loads moved"
  return $output
}
set spare_buffer sg13g2_buf_2

set left_nets {}
dict for {cell spare} $chosen {
  set current_eco [dict get $cells $cell eco]
  set record [dict get $cells $cell]
  foreach {pin ref} [dict get $record inputs] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin for $cell"
    }
    lassign $ref kind value
    if {$kind eq "base" && [lsearch -exact $value [$iterm getNet]] >= 0} continue
    connect $iterm [reference_net $ref [centre $spare]]
  }
}

set changed {}
foreach endpoint $endpoints {
  lassign $endpoint kind object ref current_eco loads
  if {$kind eq "splice"} {
    set net [reference_net $ref [net_location $object]]
    foreach iterm $loads {
      connect $iterm $net
      lappend changed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend left_nets [list $object $current_eco]
    continue
  }
  if {$kind eq "iterm"} {
    set net [reference_net $ref [centre [$object getInst]]]
    set old [connect $object $net]
    lappend changed [[$object getInst] getName]/[[$object getMTerm] getName]
  } else {
    set box [$object getBBox]
    set net [reference_net $ref [list [$box xMin] [$box yMin]]]
    set old [$object getNet]
    $object disconnect
    $object connect $net
    touch $old
    touch $net
    lappend changed [$object getName]
  }
  if {$old ne "NULL"} {
    lappend left_nets [list $old $current_eco]
  }
}
puts "ECO changed endpoints rewired: [llength $changed]"
foreach endpoint $changed {
  puts "ECO   $endpoint"
}

# DEAD CONES
# A gate whose output nothing reads any more is dead, and so in turn are the gates that only dead gates read. A dead
# cone stays placed and wired inside itself; each of its inputs that a live net drives moves to the nearest tie
# output that can take another load, so that the live net loses the load and the cone holds still.
set dead {}
set pending $left_nets
while {[llength $pending]} {
  lassign [lindex $pending 0] net current_eco
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} continue
  set live 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_cell || [dict exists $dead $inst]} continue
    set live 1
  }
  if {$live} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_source [$inst getMaster]] || [is_tie [$inst getMaster]] || [dict exists $dead $inst]} continue
  dict set dead $inst $current_eco
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] $current_eco]
    }
  }
}
set tie_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie} {
    lappend tie_nets $net
  }
}
set tied 0
dict for {inst current_eco} $dead {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $dead [$driver getInst]]} continue
    connect $iterm [nearest_net $tie_nets [centre $inst]]
    incr tied
  }
}
puts "ECO dead cone: [dict size $dead] cells left in place, $tied inputs tied"

# CHECKS OF THE CHANGE
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend faults "$name is new"
    continue
  }
  lassign [dict get $base_cells $name] master place orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    lappend faults "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend faults "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[load_count $net] && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
    lappend faults "$name has loads and no driver"
  }
  if {[load_count $net] > $clock_leaf_sinks} {
    lappend faults "$name has [load_count $net] loads"
  }
}
if {[llength $faults]} {
  error "the change is not metal-only: [llength $faults] faults: [lrange $faults 0 9]"
}

# ROUTING
# Only the touched nets lose their wires; the router reconnects them on the signal layers.
set rerouted {A 0 B 0}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict incr rerouted [lindex [dict get $touched_nets $name] 0]
}
puts "ECO nets rerouted: [dict size $touched_nets] (ECO A [dict get $rerouted A], ECO B [dict get $rerouted B])"
global_route -end_incremental

# A net that the change left with its driver alone needs no wire, and its guides would stand unchecked.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit
check_antennas
global_connect

# RECORD
# Every cell that a change rewires: the spares that it uses and the dead gates whose inputs it ties.
set file [open $out/eco_changes.tsv w]
puts $file "change\tcell\tmaster\teco\tdistance_um"
foreach entry [lsort -index 0 $used_spares] {
  lassign $entry spare eco cost
  puts $file "spare\t[$spare getName]\t[[$spare getMaster] getName]\t$eco\t[format %.1f [expr {$cost / 1000.0}]]"
}
dict for {inst eco} $dead {
  puts $file "dead\t[$inst getName]\t[[$inst getMaster] getName]\t$eco\t"
}
close $file
foreach eco {A B} {
  set count 0
  set flops 0
  foreach entry $used_spares {
    lassign $entry spare spare_eco
    if {$spare_eco ne $eco} continue
    incr count
    if {[[$spare getMaster] isSequential]} {
      incr flops
    }
  }
  set dead_count [llength [lmap {inst dead_eco} $dead { if {$dead_eco eq $eco} { set inst } else continue }]]
  puts "ECO $eco: $count spares used ($flops flops), $dead_count dead gates tied, [dict get $rerouted $eco] nets rerouted"
}

# TIMING
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$stage.spef
read_spef -corner slow $out/$stage.spef
read_spef -corner fast $out/$stage.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.limits.rpt
report_design_area

run_hook final
save_stage
