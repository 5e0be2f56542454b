source flow/common.tcl
source flow/settings.tcl

# One corner a session: with both loaded, the fast view would take the slow clock-to-output and hide hold misses.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(FINAL_DB)

# The clock port gets no driving cell here, since its delay would count into every arc of the model.
set ::clock_tree_built 1
set ::views_clock_undriven 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_verilog $views/$design_top.v
  write_sdc -map_hpins $views/$design_top.sdc
}
