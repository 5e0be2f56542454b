# FLOORPLAN
# The revision keeps the base's outline, so its core is held at the base's 366 rows whatever its own cell area is.
# The floorplan script sizes the core from the cell area, and every value that it writes is replaced by the base's
# height; the width, the macros, the pins and the grid then follow from it as in the base.
set core_rows 366

proc hold_core_height {args} {
  set ::core_height [expr {$::core_rows * $::row_height}]
}
if {[info exists ::env(FLOW_SCRIPT)] && $::env(FLOW_SCRIPT) eq "flow/floorplan.tcl" &&
    ![llength [trace info variable ::core_height]]} {
  trace add variable ::core_height write hold_core_height
}

# CHANNEL REGISTERS
# Where each pixel half's read register stands behind a clock gate of its own, it sits in the picture buffer's
# g_select block beside the half's select register, and no longer carries the read data's name.
proc channel_registers {bank half} {
  regexp {^(.*)\.g_pair} [$bank getName] -> prefix
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix. $name] != 0 || ![[$inst getMaster] isSequential]} continue
    set local [string range $name [string length $prefix.] end]
    if {[regexp {^g_select\\?\[(\d+)\\?\]\.data_q} $local -> select] && $select == $half} {
      lappend registers $inst
    } elseif {[regexp {^read_data\\?\[(\d+)\\?\]} $local -> bit] && $bit / 64 == $half} {
      lappend registers $inst
    } elseif {[regexp {^read_pair_q\\?\[(\d+)\\?\]} $local -> select] && $select == $half} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 65} {
    error "channel of [$bank getName]: found [llength $registers] select and read registers, not 65"
  }
  return $registers
}

# CLOCK TREE
# No functional change is planned on this revision, so its leaves take the fanout limit everywhere.
set spare_leaf_sinks $clock_leaf_sinks
set gate_centroid_limit 25.0                  ;# um from a clock gate to its place at its flops' centroid

# A clock gate's place is the centroid of its flops. The output record's flops stand around the neighbor SRAM, so
# where the centroid falls within a macro's keep-out, the place is the nearest point on the keep-out's edge.
proc gate_place {x y} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set edges [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $edges 0] distance x y
  }
  list $x $y
}

# HOLD MARGINS
# The base repairs every hold end to 0.15 ns, a margin that the banks' inputs need. Behind 85 gates most short
# flop-to-flop paths, scan hops above all, run between two gates' subtrees, where the 5% derate on the clock path that
# the two flops don't share takes about 0.04 ns. Some 2,300 such ends then read under 0.15 ns and took 1,900 hold
# buffers, though only 88 of them missed. The flops are therefore repaired to 0.10 ns, and once the tree is built the
# SRAMs' clock pins get 0.05 ns of hold uncertainty over the constraints' own, so that the banks' inputs keep 0.15 ns.
set sram_hold_extra 0.05
set hold_margin 0.10

if {[info procs read_constraints_plain] eq "" && [info procs read_constraints] ne ""} {
  rename read_constraints read_constraints_plain
  proc read_constraints {} {
    read_constraints_plain
    if {![info exists ::clock_tree_built]} return
    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_extra}] $macro_clocks
  }
}

# ANTENNAS AFTER REPAIR
# Hold repair at global route buffers the banks' data inputs after the antennas were repaired, and the incremental
# route that follows can break the rule again on such a net, as on three nets of the first run. The antennas are
# repaired once more before the stage ends, as in the compact.
#
# HOLD ON THE ROUTED WIRES
# The repair of slew and capacitance on the extracted wires of the first detailed route buffers some long nets into
# the banks' data inputs, and its new nets are only estimated. One gated hold register of the cur stream then met
# hold at A_DIN by 19 ps in the flow and missed it by 9.5 ps at sign-off, whose fast corner reads up to 0.05 ns less.
# So once routed, the wires are extracted again, hold is repaired to a margin over that gap, and the changed nets
# are routed again before the stage ends. The limits are repaired on the same wires, since the base's repair saw
# them before its own second route, which left one hold register's repair buffer at 316 fF against 300 fF. The banks' inputs are repaired to 0.08 ns there, which with the SRAMs' added
# uncertainty above is a margin of 0.03 ns for the rest, whose flow and sign-off figures agree.
set routed_hold_margin [expr {0.08 - $sram_hold_extra}]

if {[info commands run_hook] ne "" && [info commands run_hook_plain] eq ""} {
  rename run_hook run_hook_plain
  proc run_hook {name} {
    if {$name eq "global_route"} {
      repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
      check_antennas
    }
    if {$name eq "detail_route"} {
      extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
      write_spef $::out/$::stage.hold.spef
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner $::out/$::stage.hold.spef
      }
      repair_timing -hold -hold_margin $::routed_hold_margin
      repair_design -cap_margin $::limit_margin -slew_margin $::limit_margin
      detailed_placement
      check_placement -verbose
      global_route -start_incremental
      global_route -end_incremental
      lassign [split $::signal_layers -] bottom_layer top_layer
      detailed_route -output_drc $::out/$::stage.drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_time_limit $::route_time_limit
      check_antennas
    }
    run_hook_plain $name
  }
}
