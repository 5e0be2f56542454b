source flow/common.tcl
source flow/settings.tcl
source flow/trial_settings.tcl

open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal1 rails in the top's rows reach TopMetal1 straps that run north to south outside the block. TopMetal2 straps
# run east to west over the whole die, block included, and are the top's supply pins.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -offset [expr {$top1_strap_pitch / 4.0}]
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -spacing $top2_strap_spacing -offset [expr {$top2_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# BLOCK
# The block's supply pins are its TopMetal1 straps, which take a TopVia2 wherever a TopMetal2 strap of their net
# crosses them.
define_pdn_grid -name block_grid -macro -instances $block_instance -grid_over_boundary -halo 0
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

run_hook power_grid
save_stage
