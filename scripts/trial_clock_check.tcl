source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl
source flow/trial_clock.tcl

# The final layout with its parasitics at both corners, the flow's one file or sign-off's file of each corner; a
# missed window fails the check.
read_corners
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set variable CHECK_SPEF_[string toupper $corner]
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : $::env(CHECK_SPEF)}]
  if {![file readable $file]} {
    puts "CLOCK CHECK FAIL: no parasitics $file"
    exit 1
  }
  read_spef -corner $corner $file
}
set found [report_clock_target final]
if {[clock_target_margin $found] < 0} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
