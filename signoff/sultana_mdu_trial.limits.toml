# Sultana-MDU integration trial: the released block hardened in a top of the chip's
# kind, beside the boundary registers of its neighbors (the fetch engine north, the
# motion search south). The top's own cells: about 3,000 (the neighbors' stream and
# record registers with their controls). The chip owns TopMetal2, so the top's grid
# reaches the block's TopMetal1 straps from TopMetal2; the top's signals stay on
# Metal1 to Metal5 as the block's do.
kind = "block"
kit = "ihp-sg13g2"
cells = 6000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock 120 MHz; scan shift 30 MHz on the same port
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# The top's ports face the test harness through the neighbors' registers
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
