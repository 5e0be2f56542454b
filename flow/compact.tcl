# FLOORPLAN
set floorplan_utilization 0.65                ;# 305 rows, the largest 2:1 core whose die stays within the area bound
set channel_width 77.78                       ;# 52 rows from bank to partner
set north_strip 40.0                          ;# the streams' pins stand over the centre column, not over the fields
set field_strip_free 1                        ;# no cell in the north strip over a field

# PINS
set north_pin_pitch 1.44                      ;# three Metal4 tracks; 520 pins span 747 um, the centre column

# PLACEMENT
# Cells fill 59 to 61% of the free rows after scan, so the base's target of 0.60 spread them evenly over every row,
# over the fields' strips too. A higher target lets logic gather where its nets are.
set placement_density 0.72

# PARASITICS
# The compact reads sign-off's extraction corners, maximum RC at the slow corner and minimum RC at the fast one, which
# scale every wire capacitance by 1.12 and 0.88. Estimates before routing take the platform's layer values scaled
# alike, so that they correlate with the routed figures.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corners {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
  set ::flow_corners {slow fast}
}

proc read_constraints {} {
  set ::flow_scan_enable_free 1
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^(set_(layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head kind capacitance tail]} continue
    if {[info exists ::flow_corners]} {
      foreach {corner scale} $::corner_capacitance {
        eval "$head[expr {$capacitance * $scale}]$tail -corner $corner"
      }
    } else {
      eval "$head[expr {$capacitance * [dict get $::corner_capacitance slow]}]$tail"
    }
  }
}

# Extracted parasitics are read for each corner with that corner's capacitance unit.
if {[info commands read_spef_nominal] eq ""} {
  rename read_spef read_spef_nominal
}
proc read_spef {args} {
  set spef [lindex $args end]
  set corner [lindex $args [expr {[lsearch -exact $args -corner] + 1}]]
  if {[lsearch -exact $args -corner] < 0 || ![dict exists $::corner_capacitance $corner]} {
    error "read_spef $args: the compact reads parasitics for the slow or the fast corner only"
  }
  set scale [dict get $::corner_capacitance $corner]
  set copy [file rootname $spef].$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
    error "$spef has no capacitance unit of 1 PF to scale for the $corner corner"
  }
  read_spef_nominal {*}[lrange $args 0 end-1] $copy
}
