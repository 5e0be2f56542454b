set way $::env(FLAT_WAY)
set mode $::env(FLAT_MODE)
set role $::env(FLAT_ROLE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set run ${way}_${mode}_$role
set instance u_mdu

proc spef_divider {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  return $divider
}

proc read_parasitics {} {
  foreach {file path} $::parasitics {
    sta::set_path_divider [spef_divider $file]
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}

foreach variable {TOP_NETLIST TOP_SPEF TOP_SDC} {
  if {![file readable $::env($variable)]} {
    error "$variable: no file $::env($variable)"
  }
}

# LIBRARIES AND NETLISTS
# By the view, the block is one cell from its Liberty. Flat, its final netlist takes the cell's place, and its
# parasitics are read under its instance after the top's, so that each net that crosses the boundary joins the
# block's part of its wire to the top's.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if {$way eq "view"} {
  read_liberty $::env(BLOCK_LIB)
  set parasitics [list $::env(TOP_SPEF) ""]
} else {
  foreach variable {BLOCK_NETLIST BLOCK_SPEF} {
    if {![file readable $::env($variable)]} {
      error "$variable: no file $::env($variable)"
    }
  }
  read_verilog $::env(BLOCK_NETLIST)
  set parasitics [list $::env(TOP_SPEF) "" $::env(BLOCK_SPEF) $instance]
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TRIAL_TOP)

# A SPEF read under an instance adds to what its nets hold already, so the flat run reads the parasitics once,
# after the constraints. The view run reads them before too, as sign-off does, for the arrivals that the SDC asks for.
if {$way eq "view"} {
  read_parasitics
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers. Flat, the block's registers would
# join that mean, so the flat run takes the reference register that the view run chose in the same mode and corner.
set reference_file $out/reference_${mode}_$role.txt
if {$way eq "flat"} {
  if {![file readable $reference_file]} {
    error "no reference register from the view run ($reference_file)"
  }
  set channel [open $reference_file]
  set ::reference_pin [string trim [read $channel]]
  close $channel
  if {$::reference_pin ne "none"} {
    if {[sta::find_pin $::reference_pin] eq "NULL"} {
      error "the view run's reference register $::reference_pin is not in the flat netlist"
    }
    proc fixed_reference {command code result operation} {
      if {[file tail [lindex $command end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
          list -clock $clock -reference_pin [sta::find_pin $::reference_pin]
        }
      }
    }
    trace add execution source leave fixed_reference
  }
}

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner
array set ::env [list SIGNOFF_MODE $mode SIGNOFF_ROLE $role SIGNOFF_CORNER $corner]
set ::clock_tree_built 1
uplevel #0 [list source $::env(TOP_SDC)]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The timer keeps each net's reduced model from the arrivals that the SDC asked for, so the parasitics follow it.
read_parasitics

if {$way eq "view"} {
  set chosen [array names ::clock_arrival::chosen]
  set channel [open $reference_file w]
  puts $channel [expr {[llength $chosen] ? [lindex [split [lindex $chosen 0] ,] 1] : "none"}]
  close $channel
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}

# PATH CLASSES
# Each class is named by the block's pins that its paths cross.
set classes {
  fetch_cur_in {cur_data[*] cur_valid}
  fetch_prv_in {prv_data[*] prv_valid}
  fetch_bgi_in {bgi_data[*] bgi_valid}
  fetch_bgo_ready_in {bgo_ready}
  fetch_ready_out {cur_ready prv_ready bgi_ready}
  fetch_bgo_out {bgo_data[*] bgo_valid}
  cmd_in {cmd_data[*] cmd_valid}
  cmd_ready_out {cmd_ready}
  dec_out {dec_data[*] dec_valid}
  dec_ready_in {dec_ready}
  port_rst_n_in {rst_n}
  port_test_mode_in {test_mode}
  port_scan_en_in {scan_en}
  port_scan_in {scan_in[*]}
  port_scan_out {scan_out[*]}
}

proc worst_path {side pins} {
  set through [expr {[llength $pins] ? [list -through $pins] : {}}]
  set worst {}
  foreach path [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set table [open $out/$run.tsv w]
puts $table [join [list run $way $mode $role $corner $::env(TOP_NETLIST)] \t]
puts $table [join [list unannotated $unannotated] \t]
set report [open $out/$run.rpt w]
foreach {class patterns} $classes {
  set pins [get_pins -quiet [lmap pattern $patterns { format %s/%s $instance $pattern }]]
  if {![llength $pins]} {
    error "class $class: no pin of $instance matches $patterns"
  }
  foreach side {max min} check {setup hold} {
    set worst [worst_path $side $pins]
    if {[llength $worst]} {
      puts $table [join [list class $class $check {*}[lmap value $worst { string map {\t { }} $value }]] \t]
      puts $report "CLASS $class $check"
      with_output_to_variable text [list report_checks -through $pins -path_delay $side -format full_clock_expanded \
        -fields {cap slew fanout} -digits 3]
      puts $report $text
    } else {
      puts $table [join [list class $class $check none] \t]
    }
    foreach pin $pins {
      set worst [worst_path $side $pin]
      set slack [expr {[llength $worst] ? [lindex $worst 0] : "none"}]
      puts $table [join [list pin [get_full_name $pin] $check $slack] \t]
    }
  }
}

# WHOLE DESIGN
foreach side {max min} check {setup hold} {
  set worst [worst_path $side {}]
  if {![llength $worst]} {
    set worst none
  }
  puts $table [join [list overall $check {*}$worst] \t]
}
close $report
puts $table end
close $table
puts "flat timing: $run written to $out/$run.tsv"
