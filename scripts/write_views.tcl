set top $::env(DESIGN_TOP)
set revision $::env(VIEW_REVISION)
set views $::env(VIEW_DIR)
set corners {slow typ fast}

# The SPEF is read before the constraints, so that the port budgets take the same reference register as sign-off,
# and again after them, as sign-off does, so that the loads that the constraints set reach every net.
proc read_layout {spefs} {
  read_db $::env(VIEW_DB)
  dict for {corner file} $spefs {
    read_spef {*}[expr {[dict size $spefs] > 1 ? [list -corner $corner] : {}}] $file
  }
}

# A revision with constraints of its own names them in VIEW_SDC_MODE.
proc mode_constraints {mode} {
  expr {[info exists ::env(VIEW_SDC_$mode)] ? $::env(VIEW_SDC_$mode) : "constraints/$mode.sdc"}
}

proc read_mode {mode spefs} {
  set ::clock_tree_built 1
  read_sdc [mode_constraints $mode]
  set_propagated_clock [all_clocks]
  dict for {corner file} $spefs {
    read_spef {*}[expr {[dict size $spefs] > 1 ? [list -corner $corner] : {}}] $file
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  # A spare gate's open output, or a dead gate's output that drives nothing, has no wire and so no parasitics;
  # every other driver must.
  set open_outputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        incr open_outputs
      }
    }
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated} $text -> unannotated] || $unannotated != $open_outputs
      || ![regexp {Found 0 partially} $text]} {
    error "the SPEF does not cover every net ($open_outputs open outputs): [string trim $text]"
  }
}

proc spef {corner} {
  return $::views/${::top}_$corner.spef
}

switch $::env(VIEW_STEP) {
  parasitics {
    # PARASITICS
    # Extracted as sign-off extracts, with the kit's rules on the layout read back from DEF and each cut at the
    # resistance that the technology LEF gives. The corners differ only in the capacitance unit, as sign-off reads them.
    foreach file $::env(LEF_FILES) {
      read_lef $file
    }
    read_def $::env(VIEW_DEF)
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    set nominal $views/nominal.spef
    write_spef $nominal

    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
      error "$nominal: expected one line '*C_UNIT 1 PF'"
    }
    foreach {corner scale} $::env(VIEW_C_UNITS) {
      set channel [open [spef $corner] w]
      puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
      close $channel
    }
    file delete $nominal
  }

  timing {
    # LIBERTY
    # Each corner of each mode is written in a session of its own. With several corners loaded, the fast view would
    # take the slow clock-to-output and hide hold misses. func.sdc leaves the clock port undriven here, as its
    # driver's delay could count into every arc. shift.sdc drives it, which makes no difference here: the router's
    # model writer leaves the clock port's driver out, and views written with it driven came out byte for byte the same.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $file
    }
    read_layout [dict create $corner [spef $corner]]
    set ::views_clock_undriven 1
    read_mode $mode [dict create $corner [spef $corner]]

    # Inputs of a gate that carry one signal must be timed one by one, as sign-off's timer does. The tool include
    # passes the timer's own setting for that.
    if {[info exists ::env(VIEW_TIMER_SETTINGS)]} {
      eval $::env(VIEW_TIMER_SETTINGS)
    }
    report_worst_slack -max
    report_worst_slack -min
    set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    write_timing_model -library_name ${revision}_$suffix -cell_name $top $views/${top}_$suffix.lib
  }

  constraints {
    # SDC
    # All three corners are loaded, so that the reference register of the port budgets lies near the mean clock
    # arrival at each of them. The driving cell is written without its library, so that each corner takes its own.
    define_corners {*}$corners
    foreach corner $corners {
      foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
      }
    }
    set spefs [dict create]
    foreach corner $corners {
      dict set spefs $corner [spef $corner]
    }
    set mode $::env(VIEW_MODE)
    read_layout $spefs
    read_mode $mode $spefs
    set file $views/${top}_$mode.sdc
    write_sdc -map_hpins -digits 6 $file

    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
    close $channel
  }

  abstract {
    # LEF AND NETLIST
    # Every layer that the block uses is blocked over the whole die. Only TopMetal2 is left to the chip.
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    # Fill cells have no signal pin and are left out of the netlist.
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getName] in $fill || [$master isBlock]} continue
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend fill [$master getName]
      }
    }
    puts "left out of the netlist: $fill"
    write_verilog -remove_cells $fill $views/$top.v
  }

  default {
    error "unknown step $::env(VIEW_STEP)"
  }
}
