set out $::env(FLOW_OUT)

# LIBRARIES
# Scan flops are swapped in after the floorplan, and the clock gates come only from the RTL's wrapper.
set libraries $::env(SLOW_LIB_FILES)
set dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# A metal-only change maps onto the spare cells' masters alone.
if {[info exists ::env(SYNTH_CELLS)]} {
  set file [open [lindex $libraries 0]]
  set cells [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $file]]
  close $file
  foreach {match cell} $cells {
    if {$cell ni $::env(SYNTH_CELLS)} {
      lappend dont_use $cell
    }
  }
}
read_liberty -dont_use $dont_use [lindex $libraries 0]
foreach library [lrange $libraries 1 end] {
  read_liberty $library
}
read_lef {*}$::env(LEF_FILES)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SETTINGS
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
set flow_scan_enable_free 1
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -stages $out/synth_stages -removed $out/synth_removed.txt
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/1_synth.v
