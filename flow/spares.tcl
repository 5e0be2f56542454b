# SPARE CELLS
# Clusters of spare gates and a spare flop on a grid, at full pitch where the quadtree engine, the classifier and the
# command decoder hold half the registers, at double pitch elsewhere.
set spare_pitch_sites 168                     ;# 80.64 um
set spare_pitch_rows 21                       ;# 79.38 um
set spare_min_registers 4                     ;# fewer registers: no logic rows worth a cluster
set spare_cluster_reach 25.0                  ;# um kept clear of macros, fields and blockages round a grid point
set spare_gates {
  sg13g2_inv_2 5 sg13g2_buf_2 1 sg13g2_a22oi_1 6 sg13g2_nand2_2 4 sg13g2_nor2_2 3 sg13g2_o21ai_1 2 sg13g2_a21oi_1 1
  sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set spare_turns {{sg13g2_xnor2_1 sg13g2_xor2_1} {sg13g2_nand3_1 sg13g2_mux2_1}}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_loads 8                         ;# the library's fanout limit
