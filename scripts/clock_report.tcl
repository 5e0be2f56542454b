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
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# LATENCIES
# The rising-edge latency at each clock pin, midway between early and late, for every register and macro of clk.
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

set clock_net [[$block findBTerm clk] getNet]
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {![llength $register_pins]} {
  fault "no register clock pins found"
}

foreach corner {slow fast} {
  set latencies {}
  foreach pin $register_pins {
    set value [latency $pin $corner]
    if {$value eq ""} {
      fault "$corner: no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set latencies [get_full_name $pin] $value
  }
  set values [dict values $latencies]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "FIGURE clock_latency_%s_ns %.3f to %.3f, mean %.3f, over %d registers" $corner $least $most $mean [llength $values]]
  puts [format "FIGURE clock_skew_%s_ns %.3f" $corner [expr {$most - $least}]]
  if {$most - $least > $clock_skew_limit} {
    fault [format "%s: skew %.3f ns over %.3f ns" $corner [expr {$most - $least}] $clock_skew_limit]
  }

  # Each bank and the neighbor SRAM against the registers that take its read data.
  set worst 0.0
  foreach pin $macro_pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set macro_latency [latency $pin $corner]
    set readers {}
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next_nets {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            if {[[$load getMTerm] getName] eq "D"} {
              dict set readers [[$load getInst] getName] 1
            }
            continue
          }
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next_nets]
    }
    set reader_latencies {}
    foreach reader [dict keys $readers] {
      set clock_pin [get_pins -quiet "[string map {\\ {}} $reader]/CLK"]
      if {$clock_pin ne "" && [dict exists $latencies [get_full_name $clock_pin]]} {
        lappend reader_latencies [dict get $latencies [get_full_name $clock_pin]]
      }
    }
    if {$macro_latency eq "" || ![llength $reader_latencies]} {
      fault "$corner: [$inst getName] has no clock arrival or no read registers"
      continue
    }
    set reader_mean [expr {[tcl::mathop::+ {*}$reader_latencies] / [llength $reader_latencies]}]
    set offset [expr {$macro_latency - $reader_mean}]
    set master [[$inst getMaster] getName]
    if {[info exists macro_clock_window] && [dict exists $macro_clock_window $master]} {
      # an advanced macro: at the slow corner its advance lies in its window, elsewhere it is no further ahead than
      # the window allows and at most the offset limit behind, or at least a third figure ahead where one is given
      lassign [dict get $macro_clock_window $master] least most fast_least
      set low [expr {-$most}]
      if {$corner eq "slow"} {
        set high [expr {0.0 - $least}]
      } elseif {$fast_least ne ""} {
        set high [expr {0.0 - $fast_least}]
      } else {
        set high $macro_offset_limit
      }
      puts [format "MACRO %s %s: clock %.3f ns, its %d read registers %.3f ns, offset %+.3f ns, window %+.3f to %+.3f ns" \
        $corner [$inst getName] $macro_latency [llength $reader_latencies] $reader_mean $offset $low $high]
      if {$offset < $low || $offset > $high} {
        fault [format "%s: %s clocked %+.3f ns from its read registers, outside %+.3f to %+.3f ns" $corner \
          [$inst getName] $offset $low $high]
      }
      continue
    }
    puts [format "MACRO %s %s: clock %.3f ns, its %d read registers %.3f ns, offset %+.3f ns" $corner [$inst getName] \
      $macro_latency [llength $reader_latencies] $reader_mean $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $macro_offset_limit} {
      fault [format "%s: %s clocked %+.3f ns from its read registers, over %.3f ns" $corner [$inst getName] $offset \
        $macro_offset_limit]
    }
  }
  puts [format "FIGURE macro_clock_offset_%s_ns %+.3f" $corner $worst]
}

# SPARE LEAF INPUTS
# Leaves that clock registers of the units that the functional changes touch, with their free inputs under the limit.
# After the functional changes, whose registers take those spare inputs, a leaf may drive up to the fanout limit.
if {[info exists ::env(LEAF_SINKS_LIMIT)]} {
  set spare_leaf_sinks $::env(LEAF_SINKS_LIMIT)
}
set leaves 0
set spare_inputs 0
set crowded 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  set spare_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
    incr sinks
    if {[regexp $spare_leaf_pattern [[$iterm getInst] getName]]} {
      incr spare_sinks
    }
  }
  if {$spare_sinks == 0} continue
  incr leaves
  set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  incr spare_inputs [expr {$clock_leaf_sinks - $loads}]
  if {$loads > $spare_leaf_sinks} {
    incr crowded
  }
}
puts "FIGURE spare_clock_leaves $leaves"
puts "FIGURE spare_clock_leaf_inputs $spare_inputs"
if {$leaves == 0} {
  fault "no clock leaf reaches the units that the functional changes touch"
}
if {$crowded} {
  fault "$crowded leaves of those units drive more than $spare_leaf_sinks pins"
}

if {$faults} {
  puts "CLOCK CHECK FAIL: $faults faults"
  exit 1
}
puts "CLOCK CHECK PASS"
