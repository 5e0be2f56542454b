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
set north_feeds {rst_n test_mode scan_en}
set feed_cell sg13g2_buf_8
set east_fetch_pattern {^u_fetch_(bgi|bgo)\.}

# SCAN
# The top's two chains by stream, each a list of parts in chain order.
set stream_chains {8 {cur_prv} 9 {search bgi_bgo}}
array set stream_chain_patterns {
  cur_prv {^u_fetch_(cur|prv|reset)\.}
  bgi_bgo {^u_fetch_(bgi|bgo)\.}
  search {^u_search_}
}

# CLOCK TREE
# The block's own tree reaches its port registers this long after its clk pin, by corner and by stream, and over every
# port register (all), flat from its hand-off netlist and parasitics with the top's clock at its pin, as the clock check
# scripts/trial_clock_report.tcl measured them on the layout of run 97. Each neighbor register aims at the block pin's
# arrival plus its stream's latency.
set block_latency {
  slow {cur 1.366 prv 1.283 bgi 1.369 bgo 1.337 cmd 1.295 dec 1.298 all 1.328}
  fast {cur 0.620 prv 0.564 bgi 0.600 bgo 0.595 cmd 0.590 dec 0.597 all 0.594}
}
set clock_windows {slow {mean {-0.10 0.10} each {-0.15 0.15}} fast {mean {-0.05 0.08} each {-0.10 0.10}}}
set stem_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_stems {block fetch search}           ;# where buffers may go: ahead of the block's clock pin or a strip's subtree
set stem_most 4                               ;# buffers that may be put ahead of each

# READY TREES
set ready_tree_pins {cur_ready prv_ready bgi_ready cmd_ready}
set ready_tree_fanout 8
set ready_tree_leaf_cell sg13g2_buf_4
set ready_tree_trunk_cell sg13g2_buf_8
