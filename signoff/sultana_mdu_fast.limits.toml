# Sultana-MDU faster speed grade: the base's limits with the core clock at 150 MHz.
# Port budgets stay in ns: the neighbors' paths and the wire to motion search do not
# shorten with the clock. Latency stays in cycles of the core clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock 150 MHz; scan shift 30 MHz on the same port
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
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
max = 16.0

# Last input beat to last decision record, worst CTU of the workload
[[goal]]
figure = "bench_latency_cycles"
max = 100.0

# Outline at RTL freeze: 2:1 core from 45% starting utilization, die 2787.36 x 1406.16 um
[[goal]]
figure = "die_area_um2"
min = 3900000.0
max = 3920000.0
