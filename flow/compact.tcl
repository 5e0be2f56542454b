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

# PORT BUFFERS
# The first placement's repair buffers some long input nets, those of the farthest prv_data hold registers and at
# times rst_n, and port buffering skips an input whose only loads are buffers. The next placement may drop such a
# repair buffer, as it did on prv_data[106], so these are removed before the ports are buffered. A chain of two
# repair buffers takes two passes.
if {[info commands buffer_ports_plain] eq ""} {
  rename buffer_ports buffer_ports_plain
}
proc buffer_ports {args} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set repair_buffers {}
    foreach port [$block getBTerms] {
      set net [$port getNet]
      if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
      set loads [lmap iterm [$net getITerms] { $iterm getInst }]
      set masters [lmap inst $loads { [$inst getMaster] getName }]
      if {![llength $loads] || [lsearch -not -regexp $masters {^sg13g2_buf_}] >= 0} continue
      foreach inst $loads {
        puts "PORTS [$port getName]: repair buffer [$inst getName] removed"
        dict set repair_buffers [$inst getName] [sta::find_instance [$inst getName]]
      }
    }
    if {![dict size $repair_buffers]} break    ;# remove_buffers without instances would take every buffer
    set count [llength [$block getInsts]]
    remove_buffers [dict values $repair_buffers]
    if {[llength [$block getInsts]] != $count - [dict size $repair_buffers]} {
      error "[dict size $repair_buffers] repair buffers on inputs, [expr {$count - [llength [$block getInsts]]}] removed"
    }
    incr removed [dict size $repair_buffers]
  }
  puts "PORTS $removed repair buffers removed from inputs"
  buffer_ports_plain {*}$args
}

# ANTENNAS AFTER REPAIR
# Repair at global route resizes port buffers into delay cells after the antennas were repaired, and the incremental
# route that follows can break the rule again on a long port net (cur_data[79] with 219 against 200). The compact
# repairs antennas once more before the stage ends.
if {[info commands run_hook] ne "" && [info commands run_hook_plain] eq ""} {
  rename run_hook run_hook_plain
  proc run_hook {name} {
    if {$name eq "global_route"} {
      repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
      check_antennas
    }
    run_hook_plain $name
  }
}

# SPARE CELLS
source flow/spares.tcl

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
