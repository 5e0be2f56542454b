# SETTINGS OF THE 150 MHZ SPEED GRADE
# Laid over the base's settings and procedures by flow/fast_stage.tcl.

# FLOORPLAN
# The grade keeps the base's outline, so its core is held at the base's 366 rows whatever its own cell area is, as
# the low-power revision's is: every value that the floorplan script writes to the core height is replaced by the
# base's, and the width, the macros, the pins and the grid then follow from it as in the base.
set core_rows 366

proc hold_core_height {args} {
  set ::core_height [expr {$::core_rows * $::row_height}]
}
if {[info exists ::env(FLOW_SCRIPT)] && $::env(FLOW_SCRIPT) eq "flow/floorplan.tcl" &&
    ![llength [trace info variable ::core_height]]} {
  trace add variable ::core_height write hold_core_height
}

# CLOCK TREE
# Each macro's clock advance over its read registers at the slow corner, and the buffer that feeds its clock pin
# from an upper tree net. The tree's levels come in steps of 0.1 to 0.3 ns, so the clock check holds each advance to
# a window. The neighbor SRAM's read needs 0.50 ns of advance, and about 0.09 ns more is lost to the derate on the
# clock paths that it doesn't share with its registers; its inputs keep 1.25 ns at 6.667 ns. The banks' reads needed
# up to 0.27 ns in the base's layout, and their address and enables keep 0.71 ns.
set macro_clock_advance {RM_IHPSG13_1P_512x16_c2_bm_bist 0.70 RM_IHPSG13_1P_256x64_c2_bm_bist 0.30}
set macro_clock_window {RM_IHPSG13_1P_512x16_c2_bm_bist {0.65 1.10} RM_IHPSG13_1P_256x64_c2_bm_bist {0.15 0.50}}
set macro_clock_buffer sg13g2_buf_4

# REPAIR
# Sign-off's extraction read the north outputs 0.05 to 0.10 ns later than the router's estimate, on wires of up to
# 1.3 mm from the background updater's output multiplexer to the pins.
set setup_margin 0.20

# NORTH OUTPUT MARGIN
# The updater's output multiplexer drives the bgo pins over up to 1.3 mm of wire, and these outputs' slack moved by
# 0.4 ns between two layouts that differed only in the macros' clock buffers. Once the tree is built the layout
# therefore repairs them against 0.30 ns more output delay than the constraints give. Sign-off times the constraints.
set north_output_margin 0.30

if {[info procs read_constraints_unmargined] eq "" && [info procs read_constraints] ne ""} {
  rename read_constraints read_constraints_unmargined
  proc read_constraints {} {
    read_constraints_unmargined
    if {![info exists ::clock_tree_built]} return
    set_output_delay {*}$::outside -max [expr {3.3 + $::north_output_margin}] $::north_outputs
  }
}

# ROUTED REPAIR
# The banks' write data met hold by 0.05 ns at sign-off, where the flow repairs to 0.15 ns before routing. On the
# routed wires the flops are repaired to 0.08 ns and the SRAMs' inputs, through hold uncertainty at their clock pins,
# to 0.15 ns.
set routed_capacitance_scales {slow 1.12 fast 0.88}
set routed_setup_margin 0.10
set routed_hold_margin 0.08
set routed_sram_hold_extra 0.07

# CHANNEL REGISTERS
# Repair after the tree moved one read register off a sagging rail and out of its channel. The channels' select and
# read registers are therefore held where they stand through repair and legalization, after the tree and after
# routing, and only resized.
proc hold_channel_registers {} {
  set held {}
  dict for {key upper} [find_banks] {
    lassign [split $key ,] picture half pair
    if {$pair} continue
    foreach inst [channel_registers $upper $half] {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc release_channel_registers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
