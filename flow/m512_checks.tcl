# The memory derivative's checks run through this file in place of flow/m512_stage.tcl. Once the base's settings and
# procedures are read, it lays the derivative's settings over them as the stages do, and then the check settings
# below. No layout stage reads this file, so a check's bound can change without changing any stage's inputs.
proc read_m512_check_settings {command code result operation} {
  if {[lindex $command 1] ni {flow/settings.tcl flow/common.tcl} || ![info exists ::bank_master] ||
      [info procs ::channel_registers] eq ""} return
  uplevel #0 {source flow/m512.tcl}
  uplevel #0 {
    # FLOORPLAN
    set field_strip_free 1                    ;# the floorplan blocks the strip over each field
    set north_pins_over_centre 1              ;# no north pin over a field

    # CLOCK
    # The read registers stand behind the read clock gates and the macros do not, so every macro's clock runs ahead
    # of its read registers, by 0.14 to 0.21 ns at the slow corner in the final layout. The advance helps the read
    # and the hold at the macro inputs, and costs setup at the inputs. Hold bounds it from below. By sign-off's
    # timing of the final layout the worst hold is at A_DIN[17] of prv's half 1: 0.177 ns at an advance of 0.177 ns
    # at the slow corner, and 0.047 ns at 0.077 ns at the fast corner. A bank may therefore not lag its read
    # registers at the slow corner, and must lead them by 0.03 ns at the fast corner. The neighbor SRAM keeps 0.080 ns
    # of hold at a fast advance of 0.051 ns and may lag at neither corner. The reads keep 1.02 ns and the inputs
    # 3.17 ns of setup, so timing alone would allow about 3 ns of advance. An advance past 0.40 ns, about twice the
    # largest found, would mean a macro clock taken from higher up the tree than planned, so the window ends there.
    # Each entry gives the least and most advance at the slow corner and the least at the fast corner.
    set macro_clock_window {
      RM_IHPSG13_1P_512x64_c2_bm_bist {0.00 0.40 0.03}
      RM_IHPSG13_1P_512x16_c2_bm_bist {0.00 0.40 0.00}
    }
  }
}
trace add execution source leave read_m512_check_settings

source $::env(FLOW_SCRIPT)
