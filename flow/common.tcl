set platform $::env(PLATFORM_DIR)
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : ""}]

proc read_views {} {
  foreach file $::env(LEF_FILES) {
    read_lef $file
  }
}

proc read_timing {} {
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
}

# The flow leaves scan_en free (see the functional constraints).
proc read_constraints {} {
  set ::flow_scan_enable_free 1
  read_sdc $::env(FUNC_SDC)
  source $::platform/setRC.tcl
}

proc open_stage {} {
  read_timing
  read_db $::env(FLOW_IN)
  read_constraints
}

# From the clock tree on, setup and hold are repaired at the slow and the fast corner together.
proc read_corners {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
}

proc open_corner_stage {} {
  read_corners
  read_db $::env(FLOW_IN)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Banks by picture, pixel half and pair, as the netlist names them.
proc find_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    if {![regexp $::bank_name_pattern [$inst getName] -> picture pair half]} {
      error "bank [$inst getName] does not match the bank name pattern"
    }
    dict set banks $picture,$half,$pair $inst
  }
  if {[dict size $banks] != 12} {
    error "expected 12 banks, found [dict size $banks]"
  }
  return $banks
}

# A channel's select register and the read register bits of its pixel half, found by the bank's instance path.
proc channel_registers {bank half} {
  regexp {^(.*)\.g_pair} [$bank getName] -> prefix
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix.read_ $name] != 0 || ![[$inst getMaster] isSequential]} continue
    if {[regexp {read_data\\?\[(\d+)\\?\]} $name -> bit] && $bit / 64 == $half} {
      lappend registers $inst
    } elseif {[regexp {read_pair_q\\?\[(\d+)\\?\]} $name -> select] && $select == $half} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 65} {
    error "channel of [$bank getName]: found [llength $registers] select and read registers, not 65"
  }
  return $registers
}

proc run_hook {name} {
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    source $file
  }
}

proc save_stage {} {
  write_db $::out/$::stage.odb
  write_def $::out/$::stage.def
  write_verilog $::out/$::stage.v
}

# Macros lie inside the core, fixed, on the row grid and apart from one another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - $origin_x) % [$site getWidth] || ([$box yMin] - $origin_y) % [$site getHeight]} {
      lappend faults "$name is off the row grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Every supply pin is on a supply net, and each supply net's grid is in one piece.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no supply net: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}
