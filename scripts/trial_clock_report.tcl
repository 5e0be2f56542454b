set role $::env(CLOCK_ROLE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set instance u_mdu
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

foreach variable {TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_NETLIST BLOCK_SPEF} {
  if {![file readable $::env($variable)]} {
    error "$variable: no file $::env($variable)"
  }
}

# Windows about the target: the neighbors' mean, then each register.
switch $role {
  slow {
    set mean_window {-0.10 0.10}
    set each_window {-0.15 0.15}
  }
  fast {
    set mean_window {-0.05 0.08}
    set each_window {-0.10 0.10}
  }
  default {
    error "no clock windows for corner $role"
  }
}

# FLAT DESIGN
# The top's parasitics come first, so that the block's, read under its instance, join each net that crosses the
# boundary.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TRIAL_TOP)

proc spef_divider {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  return $divider
}

proc read_parasitics {} {
  foreach {file path} [list $::env(TOP_SPEF) "" $::env(BLOCK_SPEF) $::instance] {
    sta::set_path_divider [spef_divider $file]
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}

set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner
array set ::env [list SIGNOFF_MODE func SIGNOFF_ROLE $role SIGNOFF_CORNER $corner]
set ::clock_tree_built 1
uplevel #0 [list source $::env(TOP_SDC)]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
# A SPEF read under an instance adds to what its nets hold already, so the parasitics are read once, after the SDC.
read_parasitics

# LATENCIES
# The rising-edge arrival at a pin, midway between early and late.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# The block's clock pin is no node of the timing graph, so its arrival is taken at the cells that the pin feeds.
set feeds {}
foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
  if {[string match -nocase *antenna* [get_property [$pin instance] ref_name]]} continue
  set value [arrival $pin]
  if {$value ne ""} {
    lappend feeds $value
  }
}
if {![llength $feeds]} {
  error "no clock arrival inside $instance/clk"
}
set block_arrival [mean $feeds]

# PORT REGISTERS
# A group's registers are those that its input pins reach through logic, and those that reach its output pins.
proc group_registers {pattern} {
  set registers {}
  set inputs [get_pins -quiet $::instance/$pattern -filter "direction == input"]
  set outputs [get_pins -quiet $::instance/$pattern -filter "direction == output"]
  if {[llength $inputs]} {
    foreach inst [get_fanout -from $inputs -flat -only_cells -endpoints_only] {
      dict set registers [get_full_name $inst] 1
    }
  }
  if {[llength $outputs]} {
    foreach inst [get_fanin -to $outputs -flat -only_cells -startpoints_only] {
      dict set registers [get_full_name $inst] 1
    }
  }
  dict keys [dict filter $registers script {name value} { dict exists $::clock_pins $name }]
}

set groups {cur cur_* prv prv_* bgi bgi_* bgo bgo_* cmd cmd_* dec dec_*}
set targets {}
set all_latencies {}
foreach {group pattern} $groups {
  set latencies {}
  foreach name [group_registers $pattern] {
    set value [arrival [dict get $clock_pins $name]]
    if {$value ne ""} {
      lappend latencies [expr {$value - $block_arrival}]
    }
  }
  if {![llength $latencies]} {
    fault "port group $group of the block reaches no clocked register"
    continue
  }
  lappend all_latencies {*}$latencies
  dict set targets $group [expr {$block_arrival + [mean $latencies]}]
  puts [format "CLOCK %s block %s: %d port registers, L %.3f to %.3f ns (mean %.3f)" $role $group \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies]]
}
if {![llength $all_latencies]} {
  error "no port register of the block has a clock arrival"
}
dict set targets all [expr {$block_arrival + [mean $all_latencies]}]

# NEIGHBORS
# The top's own registers, each against the target of the stream it serves; the reset synchronizers, and any
# register whose name names no stream, against the target of every port register.
set neighbors {}
dict for {name pin} $clock_pins {
  if {[string match $instance/* $name]} continue
  set group all
  if {[regexp {u_(?:fetch|search)_(cur|prv|bgi|bgo|cmd|dec)\M} $name -> stream]} {
    set group $stream
  }
  set value [arrival $pin]
  if {$value eq ""} {
    fault "$name: no clock arrival"
    continue
  }
  dict lappend neighbors $group [list $name $value]
}
if {![dict size $neighbors]} {
  error "the top has no register of its own"
}

# The plan's windows hold the neighbors against the block's mean arrival at all its port registers: their mean, and
# each register. Each stream's registers are also set beside the mean latency of that stream's own port registers,
# which is reported and not judged.
set target_all [dict get $targets all]
set table [open $out/clock_$role.tsv w]
puts $table "corner\tgroup\tregisters\tstream_target_ns\tmean_ns\tmean_off_stream_ns\ttarget_ns\tmean_off_ns\tearliest_off_ns\tlatest_off_ns"
puts [format "CLOCK %s a(%s/clk) %.3f ns, T %.3f ns" $role $instance $block_arrival $target_all]
puts [format "CLOCK %-5s %-5s %9s %9s %9s %9s %9s %9s %9s" corner group registers T(stream) mean mean-T(s) mean-T min-T max-T]
set every {}
foreach group [concat [lsort [lsearch -all -inline -not [dict keys $neighbors] all]] all] {
  if {![dict exists $neighbors $group]} continue
  set stream_target [dict get $targets $group]
  set members [dict get $neighbors $group]
  set values [lmap member $members { lindex $member 1 }]
  lappend every {*}$members
  set offsets [lmap value $values { expr {$value - $target_all} }]
  set group_mean [mean $values]
  puts [format "CLOCK %-5s %-5s %9d %9.3f %9.3f %+9.3f %+9.3f %+9.3f %+9.3f" $role $group [llength $members] \
    $stream_target $group_mean [expr {$group_mean - $stream_target}] [expr {$group_mean - $target_all}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts $table [join [list $role $group [llength $members] [format %.4f $stream_target] [format %.4f $group_mean] \
    [format %.4f [expr {$group_mean - $stream_target}]] [format %.4f $target_all] \
    [format %.4f [expr {$group_mean - $target_all}]] [format %.4f [tcl::mathfunc::min {*}$offsets]] \
    [format %.4f [tcl::mathfunc::max {*}$offsets]]] \t]
}

# Judged: every neighbor register against T.
set offsets [lmap member $every { expr {[lindex $member 1] - $target_all} }]
set mean_off [mean $offsets]
set verdict ok
if {$mean_off < [lindex $mean_window 0] || $mean_off > [lindex $mean_window 1]} {
  set verdict "mean outside"
  fault [format "%s: the mean of all %d neighbor registers is %+.3f ns from T, outside %+.2f to %+.2f ns" $role \
    [llength $every] $mean_off {*}$mean_window]
}
set outside {}
foreach member $every offset $offsets {
  if {$offset < [lindex $each_window 0] || $offset > [lindex $each_window 1]} {
    lappend outside [list [lindex $member 0] $offset]
  }
}
if {[llength $outside]} {
  set verdict "registers outside"
  set ranked [lsort -real -decreasing -index 0 [lmap item $outside { list [expr {abs([lindex $item 1])}] {*}$item }]]
  lassign [lindex $ranked 0] distance farthest offset
  fault [format "%s: %d of %d registers are clocked outside %+.2f to %+.2f ns of T, farthest %s at %+.3f ns" \
    $role [llength $outside] [llength $every] {*}$each_window $farthest $offset]
}
puts [format "CLOCK %-5s %-5s %9d %9s %9.3f %9s %+9.3f %+9.3f %+9.3f  %s (mean within %+.2f to %+.2f, each within %+.2f to %+.2f)" \
  $role every [llength $every] - [expr {$target_all + $mean_off}] - $mean_off [tcl::mathfunc::min {*}$offsets] \
  [tcl::mathfunc::max {*}$offsets] $verdict {*}$mean_window {*}$each_window]
puts $table [join [list $role every [llength $every] - [format %.4f [expr {$target_all + $mean_off}]] - \
  [format %.4f $target_all] [format %.4f $mean_off] [format %.4f [tcl::mathfunc::min {*}$offsets]] \
  [format %.4f [tcl::mathfunc::max {*}$offsets]]] \t]
close $table

if {$faults} {
  puts "CLOCK $role FAIL: $faults faults"
  exit 1
}
puts "CLOCK $role PASS"
