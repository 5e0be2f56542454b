set top $::env(DESIGN_TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set out $::env(CHECK_DIR)

proc timing_checks {} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

proc require_parasitics {} {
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

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# One line a signal port: name, direction, and the worst setup and hold slack of the paths through it, or INF.
# Clocks and the ports that the mode holds constant are left out.
proc write_port_slacks {channel} {
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}}]
    if {$direction ni {input output} || $name in $clocks || $constant} continue
    puts $channel [join [list port $name $direction [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
}

switch $::env(VIEW_STEP) {
  block {
    # BLOCK
    # The routed block as sign-off times it, in one mode at one corner with that corner's SPEF of the views.
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $file
    }
    foreach file $::env(LEF_FILES) {
      read_lef $file
    }
    read_def $::env(VIEW_DEF)
    set spef $views/${top}_$corner.spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(VIEW_SDC_$mode)] ? $::env(VIEW_SDC_$mode) : "constraints/$mode.sdc"}]
    set_propagated_clock [all_clocks]
    read_spef $spef
    timing_checks
    require_parasitics

    set reference [lindex [at_mean_arrival clk] 3]
    set channel [open $out/block_${mode}_$corner.tsv w]
    puts $channel [join [list reference [get_full_name $reference] \
      [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]] \t]
    write_port_slacks $channel
    close $channel
  }

  view {
    # VIEW
    # The Liberty view alone as one cell in a wrapper, with the standard cells only for the ports' driving cell.
    set libraries $::env([string toupper $corner]_LIB_FILES)
    read_liberty [lindex $libraries [lsearch -glob $libraries *sg13g2_stdcell_*]]
    set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    read_liberty $views/${top}_$suffix.lib

    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$top]] {
      set name [get_name $pin]
      set width 0
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
      }
      dict set directions $name [get_property $pin direction]
      if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
      }
    }
    set wrapper $out/boundary_${mode}_$corner.v
    set channel [open $wrapper w]
    puts $channel "module boundary ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design boundary

    # The budgets of the block's own SDC count from its reference register, which the view does not hold. They are
    # moved by that register's clock arrival in the block, late for maximums and early for minimums, as sign-off's
    # timer takes a reference pin.
    set channel [open $out/block_${mode}_$corner.tsv]
    set reference [split [gets $channel] \t]
    close $channel
    if {[lindex $reference 0] ne "reference"} {
      error "$out/block_${mode}_$corner.tsv does not begin with the reference register"
    }
    lassign [lrange $reference 2 3] late early
    set pattern {^set_(input|output)_delay ([-0-9.e]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
    set skipped 0
    set channel [open $views/${top}_$mode.sdc]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} continue
      if {[regexp $pattern $line -> kind delay before after]} {
        set maximum [expr {[string first -max "$before $after"] >= 0}]
        set arrival [expr {$maximum ? $late : $early}]
        set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line "set_${kind}_delay $delay $before $after"
      } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
        incr skipped
        continue
      }
      eval $line
    }
    close $channel
    puts "constraints on inner pins left out: $skipped"
    timing_checks

    set channel [open $out/view_${mode}_$corner.tsv w]
    write_port_slacks $channel
    close $channel
  }

  default {
    error "unknown step $::env(VIEW_STEP)"
  }
}
