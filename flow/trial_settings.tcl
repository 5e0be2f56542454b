set design_top $::env(DESIGN_TOP)
set block_instance u_mdu

# FLOORPLAN
set site_width 0.48
set row_height 3.78
set core_margin 10.0
set west_margin 60.0                          ;# clock and repeaters around the block
set east_margin 60.0
set north_strip 120.0                         ;# fetch engine's stages, over the block's north pins
set south_gap 1000.0                          ;# about a quarter of the south budgets in repeated wire
set south_strip 120.0                         ;# motion search's stages
set block_halo 10.0

# PINS
# The north ports stand over the block's north pins, at their x and size; the south ones keep the block's order.
set north_pin_layer Metal4
set south_pin_layer Metal4
set south_pin_pitch 9.6
set south_pin_order {cmd_data cmd_valid cmd_ready dec_data dec_valid dec_ready clk rst_n test_mode scan_en scan_in scan_out}

# POWER GRID
# The chip's TopMetal2 straps run east to west over the whole die and meet each of the block's TopMetal1 straps.
set top2_strap_width 6.0
set top2_strap_pitch 90.0                     ;# a VDD and VSS pair
set top2_strap_spacing 39.0                   ;# VDD and VSS 45 um apart, centre to centre
set top1_strap_width 2.2
set top1_strap_pitch 75.6                     ;# the block's own strap pitch

# PLACEMENT
set fetch_pattern {^u_fetch_}
set search_pattern {^u_search_}
set strip_inset 2.0                           ;# fences stay this far inside the rows of a strip
set trial_placement_density 0.55

# SCAN
set fetch_chain 8
set search_chain 9

# CLOCK TREE
# The block's own tree reaches its port registers this long after its clk pin, by corner (their mean, flat from its
# final netlist and parasitics by scripts/trial_block_latency.tcl). Each neighbor register aims at the block pin's
# arrival plus this latency.
set block_latency {slow 1.34 fast 0.61}
set clock_windows {slow {mean {-0.10 0.10} each {-0.15 0.15}} fast {mean {-0.08 0.05} each {-0.10 0.10}}}
set stem_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set stem_most 4                               ;# buffers that may be put ahead of the block's clock pin
