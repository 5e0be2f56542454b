source flow/common.tcl
source flow/settings.tcl

# Every endpoint's worst setup slack at the slow corner and hold slack at the fast one, from a placed database with
# estimated parasitics or a routed one with its SPEF, in the mode whose constraints FUNC_SDC names. Each path within
# DETAIL_SLACK ns of failing is split into the launch clock, the start's own delay (clock to output, or the
# input delay), cell and wire delay, and the capture side (required time less the period).
# The mode's constraints as sign-off reads them, with scan_en held where the mode holds it.
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
}

read_corners
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CLOCKS_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set detail_slack [expr {[info exists ::env(DETAIL_SLACK)] ? $::env(DETAIL_SLACK) : 1.0}]
set period [get_property [get_clocks clk] period]

set file [open $::env(REPORT_FILE) w]
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return 0.0
}

puts $file "side\tslack\tendpoint\tstartpoint\tlaunch_clock\tlaunch\tcells\twires\tcapture"
foreach {side corner} {max slow min fast} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -corner $corner] {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq ""} continue
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set detail [list {} {} {} {} {}]
    if {$side eq "max" && $slack < $detail_slack} {
      set points [get_property $end points]
      set launch [get_property [lindex $points 0] arrival]
      set clock 0.0
      if {[regexp {^(.*)/(Q|A_DOUT\[\d+\])$} $startpoint -> instance pin]} {
        set clock [clock_arrival [get_pins $instance/[expr {$pin eq "Q" ? "CLK" : "A_CLK"}]]]
      }
      set cells 0.0
      set wires 0.0
      set previous $launch
      foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "output"} {
          set cells [expr {$cells + $arrival - $previous}]
        } else {
          set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
      }
      set capture [expr {[get_property [lindex $points end] required] - $period}]
      set detail [list [format %.4f $clock] [format %.4f [expr {$launch - $clock}]] [format %.4f $cells] [format %.4f $wires] [format %.4f $capture]]
    }
    puts $file [join [concat [list $side [format %.4f $slack] $endpoint $startpoint] $detail] \t]
  }
}
close $file
puts "ENDPOINTS $::env(REPORT_FILE)"
