source flow/common.tcl
source flow/settings.tcl

open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the vertical TopMetal1 straps, which are the block's supply pins. The Metal5 straps run across
# the whole core, banks included, so that each bank's Metal4 supply pins are crossed.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRIDS
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

run_hook power_grid
save_stage
