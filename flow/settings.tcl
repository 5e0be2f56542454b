set design_top $::env(DESIGN_TOP)
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set neighbor_master RM_IHPSG13_1P_512x16_c2_bm_bist

# FLOORPLAN
set floorplan_utilization 0.45                ;# cells and macros over the core
set core_margin 10.0
set north_strip 80.0                          ;# port registers above the macro fields
set channel_width 70.0                        ;# between a bank and its partner
set pair_gap 7.56                             ;# two rows between back-to-back channel pairs
set macro_halo 5.0
set neighbor_lift 60.0                        ;# south strip below the neighbor SRAM

# Each entry is a routing channel, north to south: picture and pixel half (0 for pixels 0 to 7).
set west_channels {{cur 0} {cur 1} {prv 0}}
set east_channels {{bgi 0} {bgi 1} {prv 1}}

# A bank's picture, pair and bank index as the netlist names them.
set bank_name_pattern {(cur|prv|bgi).*pair\D*(\d).*bank\D*(\d)}

# PINS
set north_pin_layer Metal4
set south_pin_layer Metal4
set north_buses {cur prv bgi bgo}
set south_pins_lead {cmd_data cmd_valid cmd_ready dec_data dec_valid dec_ready clk rst_n test_mode scan_en scan_in scan_out}
set south_pin_pitch 9.6

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# POWER GRID
set rail_width 0.44
set metal5_strap_width 1.4                    ;# wider straps leave no room beside the rails' via stacks
set metal5_strap_pitch 30.24                  ;# eight rows: each supply crosses every bank supply band
set metal5_strap_offset 1.89                  ;# strap centred in a row, clear of the rails' via stacks
set top_strap_width 2.2
set top_strap_pitch 75.6

# SCAN
set scan_chains 8
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_exempt_cells {sg13g2_slgcp_1}          ;# clock gates, enabled by scan_en themselves
set synchronizer_pattern {u_reset_sync\.}      ;# stitched first stage to second, never at a chain's end

# PLACEMENT
set placement_density 0.60
set channel_end_inset 80.0                    ;# select and read registers kept this far inside a channel's ends

# CLOCK TREE
set clock_root_cell sg13g2_buf_16
set clock_leaf_sinks 8                        ;# the kit's fanout limit, clocks included
set spare_leaf_sinks 6                        ;# two spare inputs a leaf for the functional changes
set spare_leaf_pattern {^u_(quadtree|classifier|command)\.}
set clock_max_skew 0.15
set clock_skew_limit 0.30                     ;# registers' spread, for the clock check
set macro_offset_limit 0.15                   ;# an SRAM's clock against its read registers

# REPAIR
set setup_margin 0.05
set hold_margin 0.15                          ;# the banks' A_DIN and A_BM need about 1 ns of hold; sign-off's fast corner reads 0.05 ns less
set limit_margin 15                           ;# percent; sign-off's slow corner takes its RC about 11% over the flow's

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_time_limit 3600                     ;# seconds; a route still open by then is judged from its markers
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}   ;# no decap cells: they break M1.b
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1}
