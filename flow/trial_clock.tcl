# CLOCK TARGET
# Each neighbor register is aimed at the target of the stream that it serves, T = a(block clk pin) + L, where L is the
# block's mean latency to that stream's port registers, at both corners. The reset synchronizers take the mean over
# every port register. The arrivals are the mean of early and late, of the rising edge, with the corners loaded.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc register_group {name} {
  if {[regexp {u_(?:fetch|search)_(cur|prv|bgi|bgo|cmd|dec)\M} $name -> stream]} {
    return $stream
  }
  return all
}

# {corner {target mean low high margin streams}}: every neighbor register against T, the least margin to the windows
# (negative where a window is missed), and each stream's mean against its own stream's target, which is reported only.
proc clock_target {} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      dict lappend groups [register_group [get_full_name [$pin instance]]] $pin
    }
  }
  set found {}
  foreach corner {slow fast} {
    set block_arrival [clock_arrival [get_pins $::block_instance/clk] $corner]
    set target [expr {$block_arrival + [dict get $::block_latency $corner all]}]
    set offsets {}
    set streams {}
    dict for {group pins} [lsort -stride 2 $groups] {
      set stream_target [expr {$block_arrival + [dict get $::block_latency $corner $group]}]
      set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
      lappend offsets {*}[lmap arrival $arrivals { expr {$arrival - $target} }]
      lappend streams $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $stream_target}]
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    lassign [dict get $::clock_windows $corner mean] mean_low mean_high
    lassign [dict get $::clock_windows $corner each] each_low each_high
    set margin [tcl::mathfunc::min [expr {$mean - $mean_low}] [expr {$mean_high - $mean}] [expr {$low - $each_low}] \
      [expr {$each_high - $high}]]
    dict set found $corner [list $target $mean $low $high $margin $streams]
  }
  return $found
}

proc report_clock_target {label} {
  set found [clock_target]
  dict for {corner figures} $found {
    lassign $figures target mean low high margin streams
    puts [format "CLOCK %s %s: target %.3f ns, registers' mean %+.3f, each %+.3f to %+.3f, margin to the windows %+.3f%s; streams against their own port registers: %s" \
      $label $corner $target $mean $low $high $margin [expr {$margin < 0 ? " (missed)" : ""}] \
      [join [lmap {group offset} $streams { format "%s %+.3f" $group $offset }] {, }]]
  }
  return $found
}

proc clock_target_margin {found} {
  tcl::mathfunc::min {*}[lmap {corner figures} $found { lindex $figures 4 }]
}
