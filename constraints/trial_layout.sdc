source constraints/trial_func.sdc

# NEIGHBORS' BUDGETS
# For the layout only. The block's port budgets leave the neighbors their part of each boundary path, counted from
# the block's mean clock arrival at its registers, R = a(u_mdu/clk) + L. The block's outputs are taken to leave their
# pins as late as its own budgets allow, at R + T - B, so that placement and repair keep each neighbor path that reads
# them within its budget B, where the Liberty view alone would leave it the rest of the period. L is the block's mean
# latency from its clock pin over all its registers at the slow corner (make trial-block-latency).
# The block's inputs get no such delay: an output delay on them would end their paths there and take the view's own
# setup and hold checks off them. make trial-budgets holds the neighbors that drive them to their budgets.
set ::period 8.333
set ::block_mean_latency 1.334
set ::block_clock [get_pins u_mdu/clk]

# The budget in ns and the block's pins of one class
proc neighbor_reads {budget pins} {
  set_input_delay -clock clk -reference_pin $::block_clock -max [expr {$::block_mean_latency + $::period - $budget}] \
    [get_pins $pins]
}

# Fetch engine, north
neighbor_reads 3.3 {u_mdu/cur_ready u_mdu/prv_ready u_mdu/bgi_ready}
neighbor_reads 3.3 {u_mdu/bgo_data[*] u_mdu/bgo_valid}

# Motion search, south
neighbor_reads 4.2 {u_mdu/cmd_ready}
neighbor_reads 4.5 {u_mdu/dec_data[*] u_mdu/dec_valid}
