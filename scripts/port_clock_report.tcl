source flow/common.tcl
source flow/settings.tcl

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

read_corners
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  puts "PORT no parasitics given: wires estimated from the placement"
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off holds every register on a port path within 300 ps of the mean arrival at the registers.
set offset_limit [expr {[info exists ::env(PORT_OFFSET_LIMIT)] ? $::env(PORT_OFFSET_LIMIT) : 0.30}]
if {![string is double -strict $offset_limit] || $offset_limit <= 0} {
  fault "offset limit $offset_limit is no positive number of ns"
}

# LATENCIES
# The rising-edge latency at a clock pin, midway between early and late.
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}
if {![dict size $clock_pins]} {
  fault "no register clock pins found"
}

# PORT GROUPS
# A group's registers are those that its inputs reach through logic, and those that reach its outputs.
proc group_registers {pattern} {
  set registers {}
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    foreach inst [get_fanout -flat -only_cells -endpoints_only -from $inputs] {
      dict set registers [get_full_name $inst] 1
    }
  }
  if {[llength $outputs]} {
    foreach inst [get_fanin -flat -only_cells -startpoints_only -to $outputs] {
      dict set registers [get_full_name $inst] 1
    }
  }
  dict keys [dict filter $registers script {name value} { dict exists $::clock_pins $name }]
}

set groups {cur cur_* prv prv_* bgi bgi_* bgo bgo_* cmd cmd_* dec dec_*}
set group_members {}
foreach {group pattern} $groups {
  set members [group_registers $pattern]
  if {![llength $members]} {
    fault "port group $group reaches no register"
  }
  dict set group_members $group $members
}

foreach corner {slow fast} {
  set latencies {}
  dict for {name pin} $clock_pins {
    set value [latency $pin $corner]
    if {$value eq ""} {
      fault "$corner: no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set latencies $name $value
  }
  if {![dict size $latencies]} continue
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "PORT %s all registers: %d, mean insertion %.3f ns" $corner [llength $values] $mean]

  set worst_skew 0.0
  set worst_offset 0.0
  dict for {group members} $group_members {
    set group_values [lmap name $members {
      if {![dict exists $latencies $name]} continue
      dict get $latencies $name
    }]
    if {![llength $group_values]} continue
    set least [tcl::mathfunc::min {*}$group_values]
    set most [tcl::mathfunc::max {*}$group_values]
    set group_mean [expr {[tcl::mathop::+ {*}$group_values] / [llength $group_values]}]
    set offset [expr {abs($most - $mean) > abs($least - $mean) ? $most - $mean : $least - $mean}]
    puts [format "PORT %s %s: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns, farthest %+.3f ns from the mean" \
      $corner $group [llength $group_values] $least $group_mean $most [expr {$most - $least}] $offset]
    puts [format "FIGURE port_insertion_%s_%s_ns %.3f %.3f %.3f" $group $corner $least $group_mean $most]
    puts [format "FIGURE port_skew_%s_%s_ns %.3f" $group $corner [expr {$most - $least}]]
    set worst_skew [expr {max($worst_skew, $most - $least)}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
    if {abs($offset) > $offset_limit} {
      fault [format "%s: a register of port group %s is clocked %+.3f ns from the mean, over %.3f ns" $corner $group \
        $offset $offset_limit]
    }
  }
  puts [format "FIGURE port_skew_%s_ns %.3f" $corner $worst_skew]
  puts [format "FIGURE port_offset_%s_ns %+.3f" $corner $worst_offset]
}

# CLOCK GATES
# Each gate against the centroid of the flops below it, through the buffers of its subtree, and where the settings
# give gates a place and a limit, against that place.
proc gate_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isClocked]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set gate_count 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_exempt_cells} continue
  incr gate_count
  set flops [gate_flops $inst]
  if {![llength $flops]} {
    fault "clock gate [$inst getName] clocks no flop"
    continue
  }
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {hypot($gate_x - $x, $gate_y - $y) / $dbu}]
  set text [format "GATE %s: %d flops, %.1f um from their centroid" [$inst getName] [llength $flops] $distance]
  if {[info commands gate_place] ne "" && [info exists gate_centroid_limit]} {
    lassign [gate_place $x $y] x y
    set distance [expr {hypot($gate_x - $x, $gate_y - $y) / $dbu}]
    append text [format ", %.1f um from its place" $distance]
    if {$distance > $gate_centroid_limit} {
      fault [format "clock gate %s stands %.1f um from its place, over %.1f um" [$inst getName] $distance \
        $gate_centroid_limit]
    }
  }
  set farthest [expr {max($farthest, $distance)}]
  puts $text
}
puts "FIGURE clock_gates $gate_count"
puts [format "FIGURE clock_gate_distance_um %.1f" $farthest]

if {$faults} {
  puts "PORT CLOCK FAIL: $faults faults"
  exit 1
}
puts "PORT CLOCK PASS"
