# Sultana-MDU 512-word memory derivative: the base's limits with six 512x64 picture banks in
# place of twelve 256x64 ones. Their ports feed eight difference-array lanes, so a CTU takes
# 4096/8 + 2 = 514 of the 588 cycles available at 120 MHz. Cell estimate about 28,000.
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# North fetch streams, adjacent block
[[timing.port]]
name = ["cur_*", "prv_*", "bgi_*", "bgo_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# South command stream, motion search far away
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

# South decision records
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clock, reset and test ports in functional mode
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

# Sustained workload: FIGURE ctu_cycles and FIGURE lanes from the testbench
[[goal]]
figure = "ctu_cycles_over_plan"
value = "bench_ctu_cycles - 4096 / bench_lanes"
max = 2.0

[[goal]]
figure = "bench_lanes"
min = 8.0
max = 8.0

# Last input beat to last decision record, worst CTU of the workload
[[goal]]
figure = "bench_latency_cycles"
max = 100.0

# Outline: 2:1 core from 45% starting utilization of the derivative's netlist and its seven
# macros (0.946 mm2); the die at most 90% of the base's 3,919,474 um2
[[goal]]
figure = "die_area_um2"
max = 3527500.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.98
max = 2.02
