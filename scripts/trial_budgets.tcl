# BUDGETS AS USED
# Sources the flat timing script's view session (the block as its Liberty cell in the top, with the top's
# parasitics), then gives each boundary class the part of its port budget that the neighbors' side takes at the slow
# corner. The budgets count from the block's mean clock arrival at all its registers, R = a(u_mdu/clk) + L, with L the
# block's mean latency from its pin (BLOCK_MEAN_LATENCY). An input takes its latest arrival at the block's pin less R;
# an output takes R plus the period less the latest time by which its data must leave the pin, its arrival plus its
# slack.
source scripts/trial_flat_timing.tcl

set period $::env(BUDGET_PERIOD)
set latency $::env(BLOCK_MEAN_LATENCY)
with_output_to_variable text [list report_arrival -digits 6 [get_pins $instance/clk]]
if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
  error "no clock arrival at $instance/clk"
}
set reference [expr {($early + $late) / 2.0 + $latency}]

# The class, its budget (ns), and in or out.
set budgets {
  fetch_cur_in 3.3 in fetch_prv_in 3.3 in fetch_bgi_in 3.3 in fetch_bgo_ready_in 3.3 in
  fetch_ready_out 3.3 out fetch_bgo_out 3.3 out
  cmd_in 4.2 in cmd_ready_out 4.2 out dec_out 4.5 out dec_ready_in 4.5 in
}

# The path's arrival at the pin, from a full report through it.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_checks -through $pin -path_delay max -digits 6 -format full]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:\S+\s+){0,4}?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name] \
        && $name eq [get_full_name $pin]} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "no arrival at [get_full_name $pin] in its path"
  }
  regexp {([-\d.]+)\s+slack} $text -> slack
  list $found $slack
}

set over {}
set table [open $out/budgets.tsv w]
puts $table "class\tbudget_ns\tdirection\tused_ns\tpin"
puts [format "BUDGET reference R = a %.3f + L %.3f = %.3f ns" [expr {$reference - $latency}] $latency $reference]
foreach {class budget direction} $budgets {
  set worst {}
  foreach pin [get_pins -quiet [lmap pattern [dict get $classes $class] { format %s/%s $instance $pattern }]] {
    lassign [pin_arrival $pin] arrival slack
    set used [expr {$direction eq "in" ? $arrival - $reference : $reference + $period - ($arrival + $slack)}]
    if {$worst eq {} || $used > [lindex $worst 0]} {
      set worst [list $used [get_full_name $pin]]
    }
  }
  lassign $worst used pin
  puts [format "BUDGET %-20s %s %.1f ns, used %.3f ns (%.0f%%) at %s" $class $direction $budget $used \
    [expr {100.0 * $used / $budget}] $pin]
  puts $table [join [list $class $budget $direction [format %.4f $used] $pin] \t]
  if {$used > $budget} {
    lappend over $class
  }
}
close $table

if {[llength $over]} {
  puts "BUDGET over: [join $over {, }]"
  puts "TRIAL BUDGETS FAIL"
  exit 1
}
puts "TRIAL BUDGETS PASS"
