// Block classes, dilation and node array, with the block and CU sums clock gated.
module mdu_classifier import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sums_valid,
  input  logic [5:0] sums_block,
  input  block_sums_t [1:0] sums,
  input  logic [1:0] sums_slot,
  output logic class_ready,
  input  ctx_t [CTX_SLOTS-1:0] ctx_slot,
  input  logic [255:0] state_in,
  output logic state_release,
  output logic [255:0] state_new,
  output logic state_new_valid,
  input  logic state_new_taken,
  output node_t [NODES-1:0] nodes,
  output logic [1:0] nodes_slot,
  output logic nodes_load,
  input  logic quadtree_idle
);

  function automatic block_state_t classify(input block_sums_t block, input block_state_t incoming,
                                            input logic [13:0] t_fg, input logic [6:0] t_count,
                                            input logic [7:0] t_light, input logic [13:0] t_prev);
    logic [13:0] magnitude;
    logic [13:0] difference;
    logic foreground;
    logic uncovered;
    logic advance;
    magnitude = block.offset[14] ? 14'(-block.offset) : block.offset[13:0];
    difference = block.sad_bg - magnitude;
    foreground = difference > t_fg || (block.count > t_count && magnitude > {t_light, 6'd0});
    uncovered = incoming.class_code == CLASS_FOREGROUND || incoming.class_code == CLASS_RESERVED
                || block.sad_prev > t_prev;
    advance = foreground ? block.sad_prev <= t_prev : !uncovered;
    if (foreground) begin
      classify.class_code = CLASS_FOREGROUND;
    end else if (uncovered) begin
      classify.class_code = CLASS_UNCOVERED;
    end else begin
      classify.class_code = CLASS_BACKGROUND;
    end
    if (!advance) begin
      classify.stable = 2'd0;
    end else if (incoming.stable == 2'd3) begin
      classify.stable = 2'd3;
    end else begin
      classify.stable = incoming.stable + 2'd1;
    end
  endfunction

  function automatic logic [6:0] add_saturated(input logic [6:0] total, input logic [7:0] addend);
    logic [8:0] sum;
    sum = 9'(total) + 9'(addend);
    add_saturated = sum > 9'd127 ? 7'd127 : sum[6:0];
  endfunction

  // PAIR SETTINGS
  logic [13:0] pair_t_fg;
  logic [6:0] pair_t_count;
  logic [7:0] pair_t_light;
  logic [13:0] pair_t_prev;
  logic [2:0] pair_rows_minus1;

  always_comb begin
    unique case (sums_slot)
      2'd0: begin
        pair_t_fg = ctx_slot[0].t_fg;
        pair_t_count = ctx_slot[0].t_count;
        pair_t_light = ctx_slot[0].t_light;
        pair_t_prev = ctx_slot[0].t_prev;
        pair_rows_minus1 = ctx_slot[0].rows_minus1;
      end
      2'd1: begin
        pair_t_fg = ctx_slot[1].t_fg;
        pair_t_count = ctx_slot[1].t_count;
        pair_t_light = ctx_slot[1].t_light;
        pair_t_prev = ctx_slot[1].t_prev;
        pair_rows_minus1 = ctx_slot[1].rows_minus1;
      end
      default: begin
        pair_t_fg = ctx_slot[2].t_fg;
        pair_t_count = ctx_slot[2].t_count;
        pair_t_light = ctx_slot[2].t_light;
        pair_t_prev = ctx_slot[2].t_prev;
        pair_rows_minus1 = ctx_slot[2].rows_minus1;
      end
    endcase
  end

  // PAIR CLASSIFICATION
  logic [2:0] pair_row;
  logic [1:0] pair_column;                    // 16-pixel column of the pair
  logic pair_below;
  logic first_pair;
  logic last_pair;
  block_state_t [1:0] incoming;
  block_state_t [1:0] classified;

  assign pair_row = sums_block[5:3];
  assign pair_column = sums_block[2:1];
  assign pair_below = pair_row > pair_rows_minus1;
  assign first_pair = sums_block == 6'd0;
  assign last_pair = sums_block == 6'd62;
  assign incoming = state_in[{sums_block[5:1], 3'd0} +: 8];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (pair_below) begin
        classified[k] = incoming[k];
      end else begin
        classified[k] = classify(sums[k], incoming[k], pair_t_fg, pair_t_count, pair_t_light, pair_t_prev);
      end
    end
  end

  // BLOCK STORAGE
  block_state_t [BLOCKS-1:0] new_state;
  logic [BLOCKS-1:0][6:0] block_count;
  logic [BLOCKS-1:0][7:0] block_sad;          // SAD to previous per pixel

  // Each block pair is written once per CTU, so each has its own gate.
  for (genvar p = 0; p < BLOCKS / 2; p++) begin : g_pair
    logic pair_clk;
    block_state_t [1:0] state_q;
    logic [1:0][6:0] count_q;
    logic [1:0][7:0] sad_q;

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(sums_valid && (sums_block[5:1] == 5'(p))),
      .test_enable(scan_en),
      .clk_gated(pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= '0;
        count_q <= '0;
        sad_q <= '0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          state_q[k] <= classified[k];
          count_q[k] <= pair_below ? 7'd0 : sums[k].count;
          sad_q[k] <= pair_below ? 8'd0 : sums[k].sad_prev[13:6];
        end
      end
    end

    assign new_state[2*p +: 2] = state_q;
    assign block_count[2*p +: 2] = count_q;
    assign block_sad[2*p +: 2] = sad_q;
  end

  assign state_new = new_state;

  // PAIR SUMS
  logic sum_valid;
  logic sum_last;
  logic [2:0] sum_row;
  logic [1:0] sum_column;
  logic [14:0] sum_sad;
  logic [7:0] sum_count;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sums_valid;
    end
  end

  mdu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sums_valid),
    .test_enable(scan_en),
    .clk_gated(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
      sum_row <= 3'd0;
      sum_column <= 2'd0;
      sum_sad <= '0;
      sum_count <= '0;
    end else begin
      sum_last <= last_pair;
      sum_row <= pair_row;
      sum_column <= pair_column;
      sum_sad <= pair_below ? 15'd0 : 15'(sums[0].sad_prev) + 15'(sums[1].sad_prev);
      sum_count <= pair_below ? 8'd0 : 8'(sums[0].count) + 8'(sums[1].count);
    end
  end

  // CU SUMS
  logic [15:0][15:0] cu16_sad;
  logic [15:0][6:0] cu16_count;
  logic [3:0][17:0] cu32_sad;
  logic [3:0][6:0] cu32_count;
  logic [19:0] cu64_sad;
  logic [6:0] cu64_count;
  logic [3:0] index16;
  logic [1:0] index32;
  logic first16;
  logic first32;
  logic first64;

  assign index16 = {sum_row[2], sum_column[1], sum_row[1], sum_column[0]};
  assign index32 = {sum_row[2], sum_column[1]};
  assign first16 = !sum_row[0];
  assign first32 = sum_row[1:0] == 2'd0 && !sum_column[0];
  assign first64 = sum_row == 3'd0 && sum_column == 2'd0;

  // One gate for all CU sums: a gate for each CU would still need the shared adders' write select.
  logic cu_clk;

  mdu_clock_gate u_cu_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .clk_gated(cu_clk)
  );

  always_ff @(posedge cu_clk or negedge rst_n) begin
    if (!rst_n) begin
      cu16_sad <= '0;
      cu16_count <= '0;
      cu32_sad <= '0;
      cu32_count <= '0;
      cu64_sad <= '0;
      cu64_count <= '0;
    end else begin
      cu16_sad[index16] <= (first16 ? 16'd0 : cu16_sad[index16]) + 16'(sum_sad);
      cu16_count[index16] <= add_saturated(first16 ? 7'd0 : cu16_count[index16], sum_count);
      cu32_sad[index32] <= (first32 ? 18'd0 : cu32_sad[index32]) + 18'(sum_sad);
      cu32_count[index32] <= add_saturated(first32 ? 7'd0 : cu32_count[index32], sum_count);
      cu64_sad <= (first64 ? 20'd0 : cu64_sad) + 20'(sum_sad);
      cu64_count <= add_saturated(first64 ? 7'd0 : cu64_count, sum_count);
    end
  end

  // CTU SETTINGS
  logic [1:0] slot;
  logic [3:0] ctu_channel;
  logic [4:0] ctu_x;
  logic [4:0] ctu_y;
  logic ctu_last_column;
  logic ctu_header_error;
  logic [2:0] ctu_rows_minus1;

  always_comb begin
    unique case (slot)
      2'd0: begin
        ctu_channel = ctx_slot[0].channel;
        ctu_x = ctx_slot[0].x;
        ctu_y = ctx_slot[0].y;
        ctu_last_column = ctx_slot[0].last_column;
        ctu_header_error = ctx_slot[0].header_error;
        ctu_rows_minus1 = ctx_slot[0].rows_minus1;
      end
      2'd1: begin
        ctu_channel = ctx_slot[1].channel;
        ctu_x = ctx_slot[1].x;
        ctu_y = ctx_slot[1].y;
        ctu_last_column = ctx_slot[1].last_column;
        ctu_header_error = ctx_slot[1].header_error;
        ctu_rows_minus1 = ctx_slot[1].rows_minus1;
      end
      default: begin
        ctu_channel = ctx_slot[2].channel;
        ctu_x = ctx_slot[2].x;
        ctu_y = ctx_slot[2].y;
        ctu_last_column = ctx_slot[2].last_column;
        ctu_header_error = ctx_slot[2].header_error;
        ctu_rows_minus1 = ctx_slot[2].rows_minus1;
      end
    endcase
  end

  // RAW CLASSES
  // Blocks below the picture keep their incoming state but count as background here.
  logic [7:0] row_below;
  logic [7:0][7:0] raw_foreground;
  logic [7:0][7:0] raw_background;
  logic [15:0] bottom_row;
  logic [15:0] right_column;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_below[r] = 3'(r) > ctu_rows_minus1;
      for (int c = 0; c < 8; c++) begin
        raw_foreground[r][c] = !row_below[r] && new_state[8*r+c].class_code == CLASS_FOREGROUND;
        raw_background[r][c] = row_below[r] || new_state[8*r+c].class_code == CLASS_BACKGROUND;
      end
    end
    for (int i = 0; i < 8; i++) begin
      bottom_row[2*i +: 2] = row_below[7] ? CLASS_BACKGROUND : new_state[56+i].class_code;
      right_column[2*i +: 2] = row_below[i] ? CLASS_BACKGROUND : new_state[8*i+7].class_code;
    end
  end

  // NEIGHBOR STORE
  logic first_pair_taken;
  logic ctu_classified;
  logic store_busy;
  logic [7:0] above;
  logic above_left;
  logic above_right;
  logic [7:0] left;

  // The store reads this CTU's context until its last write, two edges after the earliest nodes_load. The
  // slot can't be retired and refilled sooner than four edges after nodes_load, when its first record has left.
  mdu_neighbor_store neighbor_store (
    .clk(clk),
    .rst_n(rst_n),
    .channel(ctu_channel),
    .x(ctu_x),
    .y(ctu_y),
    .last_column(ctu_last_column),
    .header_error(ctu_header_error),
    .read_start(first_pair_taken),
    .write_start(ctu_classified),
    .bottom_row(bottom_row),
    .right_column(right_column),
    .busy(store_busy),
    .above(above),
    .above_left(above_left),
    .above_right(above_right),
    .left(left)
  );

  // DILATION
  logic [9:0][9:0] window;                    // foreground map with a border of neighbors
  logic [7:0][7:0] effective_foreground;

  always_comb begin
    window = '0;
    window[0][0] = above_left;
    window[0][9] = above_right;
    for (int c = 0; c < 8; c++) begin
      window[0][c+1] = above[c];
    end
    for (int r = 0; r < 8; r++) begin
      window[r+1][0] = left[r];
      for (int c = 0; c < 8; c++) begin
        window[r+1][c+1] = raw_foreground[r][c];
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        effective_foreground[r][c] = !row_below[r] && |{window[r][c +: 3], window[r+1][c +: 3], window[r+2][c +: 3]};
      end
    end
  end

  // NODE ARRAY
  logic [63:0] zorder_all_background;
  logic [63:0] zorder_no_foreground;

  always_comb begin
    for (int z = 0; z < 64; z++) begin
      automatic int r = 4 * ((z >> 5) & 1) + 2 * ((z >> 3) & 1) + ((z >> 1) & 1);
      automatic int c = 4 * ((z >> 4) & 1) + 2 * ((z >> 2) & 1) + (z & 1);
      zorder_all_background[z] = !effective_foreground[r][c] && raw_background[r][c];
      zorder_no_foreground[z] = !effective_foreground[r][c];
      nodes[21+z].all_background = zorder_all_background[z];
      nodes[21+z].no_foreground = zorder_no_foreground[z];
      nodes[21+z].sad = block_sad[8*r+c];
      nodes[21+z].count = block_count[8*r+c];
    end
    for (int q = 0; q < 16; q++) begin
      nodes[5+q].all_background = &zorder_all_background[4*q +: 4];
      nodes[5+q].no_foreground = &zorder_no_foreground[4*q +: 4];
      nodes[5+q].sad = cu16_sad[q][15:8];
      nodes[5+q].count = cu16_count[q];
    end
    for (int p = 0; p < 4; p++) begin
      nodes[1+p].all_background = &zorder_all_background[16*p +: 16];
      nodes[1+p].no_foreground = &zorder_no_foreground[16*p +: 16];
      nodes[1+p].sad = cu32_sad[p][17:10];
      nodes[1+p].count = cu32_count[p];
    end
    nodes[0].all_background = &zorder_all_background;
    nodes[0].no_foreground = &zorder_no_foreground;
    nodes[0].sad = cu64_sad[19:12];
    nodes[0].count = cu64_count;
  end

  // CTU SEQUENCE
  logic collecting;
  logic load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      collecting <= 1'b0;
      first_pair_taken <= 1'b0;
      ctu_classified <= 1'b0;
      load_pending <= 1'b0;
      state_new_valid <= 1'b0;
      class_ready <= 1'b0;
    end else begin
      first_pair_taken <= sums_valid && first_pair;
      ctu_classified <= sums_valid && last_pair;
      if (sums_valid && first_pair) begin
        slot <= sums_slot;
        collecting <= 1'b1;
      end else if (sums_valid && last_pair) begin
        collecting <= 1'b0;
      end
      if (sum_valid && sum_last) begin
        load_pending <= 1'b1;
      end else if (nodes_load) begin
        load_pending <= 1'b0;
      end
      if (sums_valid && last_pair) begin
        state_new_valid <= 1'b1;
      end else if (state_new_taken) begin
        state_new_valid <= 1'b0;
      end
      class_ready <= !sums_valid && !collecting && !sum_valid && !ctu_classified && !load_pending && !state_new_valid
                     && !store_busy;
    end
  end

  assign state_release = ctu_classified;
  assign nodes_load = load_pending && quadtree_idle;
  assign nodes_slot = slot;

endmodule
