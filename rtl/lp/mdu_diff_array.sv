// Pixel lanes and block sums, clocked only in cycles that carry a beat.
module mdu_diff_array import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // read registers
  input  logic [BEAT_BITS-1:0] cur_read,
  input  logic [BEAT_BITS-1:0] prv_read,
  input  logic [BEAT_BITS-1:0] bg_read,
  input  logic read_valid,
  input  logic [7:0] read_beat,
  input  logic [1:0] read_slot,
  input  logic [CTX_SLOTS-1:0][7:0] slot_pixel_threshold,
  // lane results for the updater
  output logic [LANES-1:0][8:0] lane_offset,
  output logic [LANES-1:0][7:0] lane_prv_distance,
  output logic lane_valid,
  output logic [2:0] lane_block_row,
  output logic [1:0] lane_slot,
  // block sums to the classifier
  output logic sums_valid,
  output logic [5:0] sums_block,
  output block_sums_t [1:0] sums,
  output logic [1:0] sums_slot
);

  localparam int HALF = LANES / 2;                   // pixels of one block in a beat

  function automatic logic [10:0] sum_distance(input logic [HALF-1:0][7:0] value);
    logic [3:0][8:0] level1;
    logic [1:0][9:0] level2;
    for (int index = 0; index < 4; index++) begin
      level1[index] = {1'b0, value[2*index]} + {1'b0, value[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      level2[index] = {1'b0, level1[2*index]} + {1'b0, level1[2*index+1]};
    end
    return {1'b0, level2[0]} + {1'b0, level2[1]};
  endfunction

  function automatic logic [11:0] sum_offset(input logic [HALF-1:0][8:0] value);
    logic [3:0][9:0] level1;
    logic [1:0][10:0] level2;
    for (int index = 0; index < 4; index++) begin
      level1[index] = {value[2*index][8], value[2*index]} + {value[2*index+1][8], value[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      level2[index] = {level1[2*index][9], level1[2*index]} + {level1[2*index+1][9], level1[2*index+1]};
    end
    return {level2[0][10], level2[0]} + {level2[1][10], level2[1]};
  endfunction

  function automatic logic [3:0] sum_count(input logic [HALF-1:0] flag);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < HALF; index++) begin
      total = total + 4'(flag[index]);
    end
    return total;
  endfunction

  // LANES
  logic [7:0] threshold;
  logic [LANES-1:0][7:0] lane_bg_distance;
  logic [LANES-1:0] lane_over;
  logic [7:0] lane_beat_q;

  always_comb begin
    threshold = slot_pixel_threshold[0];
    for (int slot = 1; slot < CTX_SLOTS; slot++) begin
      if (read_slot == 2'(slot)) begin
        threshold = slot_pixel_threshold[slot];
      end
    end
  end

  // Each lane has its own gate, placed with its registers.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid),
      .test_enable(scan_en),
      .clk_gated(lane_clk)
    );

    mdu_diff_lane u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .cur(cur_read[8*lane +: 8]),
      .prv(prv_read[8*lane +: 8]),
      .bg(bg_read[8*lane +: 8]),
      .threshold(threshold),
      .bg_distance(lane_bg_distance[lane]),
      .prv_distance(lane_prv_distance[lane]),
      .offset(lane_offset[lane]),
      .over_threshold(lane_over[lane])
    );
  end

  logic tag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid;
    end
  end

  mdu_clock_gate u_tag_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .clk_gated(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_beat_q <= '0;
      lane_slot <= '0;
    end else begin
      lane_beat_q <= read_beat;
      lane_slot <= read_slot;
    end
  end

  assign lane_block_row = lane_beat_q[7:5];

  // BEAT SUMS
  logic [1:0][10:0] beat_bg_q;
  logic [1:0][10:0] beat_prv_q;
  logic [1:0][3:0] beat_count_q;
  logic [1:0][11:0] beat_offset_q;
  logic beat_valid_q;
  logic beat_first_row_q;                            // first pixel row of the block row
  logic beat_last_row_q;
  logic [4:0] beat_pair_q;                           // block row and pair of the beat
  logic [1:0] beat_slot_q;
  logic beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= lane_valid;
    end
  end

  mdu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .clk_gated(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bg_q <= '0;
      beat_prv_q <= '0;
      beat_count_q <= '0;
      beat_offset_q <= '0;
      beat_first_row_q <= 1'b0;
      beat_last_row_q <= 1'b0;
      beat_pair_q <= '0;
      beat_slot_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        beat_bg_q[half] <= sum_distance(lane_bg_distance[HALF*half +: HALF]);
        beat_prv_q[half] <= sum_distance(lane_prv_distance[HALF*half +: HALF]);
        beat_count_q[half] <= sum_count(lane_over[HALF*half +: HALF]);
        beat_offset_q[half] <= sum_offset(lane_offset[HALF*half +: HALF]);
      end
      beat_first_row_q <= lane_beat_q[4:2] == 3'd0;
      beat_last_row_q <= lane_beat_q[4:2] == 3'd7;
      beat_pair_q <= {lane_beat_q[7:5], lane_beat_q[1:0]};
      beat_slot_q <= lane_slot;
    end
  end

  // BLOCK ACCUMULATORS
  // Beats visit the four block pairs of a block row in turn, so the pair
  // accumulators rotate by one place per beat and the head is always the
  // pair of the incoming beat. The newest entry is the presented sum.
  localparam int PAIRS = 4;

  block_sums_t [PAIRS-1:0][1:0] pair_q;
  block_sums_t [1:0] fresh;
  logic pair_clk;

  for (genvar half = 0; half < 2; half++) begin : g_fresh
    block_sums_t head;

    assign head = beat_first_row_q ? '0 : pair_q[0][half];
    assign fresh[half].sad_bg = head.sad_bg + 14'(beat_bg_q[half]);
    assign fresh[half].sad_prev = head.sad_prev + 14'(beat_prv_q[half]);
    assign fresh[half].count = head.count + 7'(beat_count_q[half]);
    assign fresh[half].offset = head.offset + {{3{beat_offset_q[half][11]}}, beat_offset_q[half]};
  end

  mdu_clock_gate u_pair_gate (
    .clk(clk),
    .enable(beat_valid_q),
    .test_enable(scan_en),
    .clk_gated(pair_clk)
  );

  logic [4:0] sums_pair_q;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      sums_pair_q <= '0;
      sums_slot <= '0;
    end else begin
      pair_q <= {fresh, pair_q[PAIRS-1:1]};
      sums_pair_q <= beat_pair_q;
      sums_slot <= beat_slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= beat_valid_q && beat_last_row_q;
    end
  end

  assign sums_block = {sums_pair_q, 1'b0};
  assign sums = pair_q[PAIRS-1];

endmodule
