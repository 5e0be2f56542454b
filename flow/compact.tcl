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

# SPARE CELLS
# Clusters of spare gates and a spare flop on a grid, at full pitch where the quadtree engine, the classifier and the
# command decoder hold half the registers, at double pitch elsewhere.
set spare_pitch_sites 168                     ;# 80.64 um
set spare_pitch_rows 21                       ;# 79.38 um
set spare_min_registers 4                     ;# fewer registers: no logic rows worth a cluster
set spare_cluster_reach 25.0                  ;# um kept clear of macros, fields and blockages round a grid point
set spare_gates {
  sg13g2_inv_2 5 sg13g2_buf_2 1 sg13g2_a22oi_1 6 sg13g2_nand2_2 4 sg13g2_nor2_2 3 sg13g2_o21ai_1 2 sg13g2_a21oi_1 1
  sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set spare_turns {{sg13g2_xnor2_1 sg13g2_xor2_1} {sg13g2_nand3_1 sg13g2_mux2_1}}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_loads 8                         ;# the library's fanout limit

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
