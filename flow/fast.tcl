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
# Each macro's clock advance over its read registers, with the buffer that feeds its clock pin from an upper tree net.
set macro_clock_advance {RM_IHPSG13_1P_512x16_c2_bm_bist 0.70 RM_IHPSG13_1P_256x64_c2_bm_bist 0.30}
set macro_clock_buffer sg13g2_buf_4
set macro_clock_buffer_delay 0.15                     ;# ns at the slow corner, with its wire

# REPAIR
# Sign-off's extraction read the north outputs 0.05 to 0.10 ns later than the router's estimate, on wires of up to
# 1.3 mm from the background updater's output multiplexer to the pins.
set setup_margin 0.20
