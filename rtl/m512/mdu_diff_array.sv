// Eight pixel lanes, half a beat a cycle, and the sums of the block that each half touches.
module mdu_diff_array import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // read registers, half a beat a cycle
  input  logic [8*LANES-1:0] cur_read,
  input  logic [8*LANES-1:0] prv_read,
  input  logic [8*LANES-1:0] bg_read,
  input  logic read_valid,
  input  logic read_half,
  input  logic [7:0] read_beat,
  input  logic [1:0] read_slot,
  input  logic [CTX_SLOTS-1:0][7:0] slot_pixel_threshold,
  // lane results for the updater
  output logic [LANES-1:0][8:0] lane_offset,
  output logic [LANES-1:0][7:0] lane_prv_distance,
  output logic lane_valid,
  output logic lane_half,
  output logic [2:0] lane_block_row,
  output logic [1:0] lane_slot,
  // block sums to the classifier
  output logic sums_valid,
  output logic [5:0] sums_block,
  output block_sums_t [1:0] sums,
  output logic [1:0] sums_slot
);

  function automatic logic [10:0] sum_distance(input logic [LANES-1:0][7:0] value);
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

  function automatic logic [11:0] sum_offset(input logic [LANES-1:0][8:0] value);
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

  function automatic logic [3:0] sum_count(input logic [LANES-1:0] flag);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < LANES; index++) begin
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mdu_diff_lane u_lane (
      .clk(clk),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_half <= 1'b0;
      lane_beat_q <= '0;
      lane_slot <= '0;
    end else begin
      lane_valid <= read_valid;
      lane_half <= read_half;
      lane_beat_q <= read_beat;
      lane_slot <= read_slot;
    end
  end

  assign lane_block_row = lane_beat_q[7:5];

  // HALF-BEAT SUMS
  logic [10:0] beat_bg_q;
  logic [10:0] beat_prv_q;
  logic [3:0] beat_count_q;
  logic [11:0] beat_offset_q;
  logic beat_valid_q;
  logic beat_first_row_q;                            // first pixel row of the block row
  logic beat_last_row_q;
  logic beat_half_q;
  logic [4:0] beat_pair_q;                           // block row and pair of the beat
  logic [1:0] beat_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bg_q <= '0;
      beat_prv_q <= '0;
      beat_count_q <= '0;
      beat_offset_q <= '0;
      beat_valid_q <= 1'b0;
      beat_first_row_q <= 1'b0;
      beat_last_row_q <= 1'b0;
      beat_half_q <= 1'b0;
      beat_pair_q <= '0;
      beat_slot_q <= '0;
    end else begin
      beat_bg_q <= sum_distance(lane_bg_distance);
      beat_prv_q <= sum_distance(lane_prv_distance);
      beat_count_q <= sum_count(lane_over);
      beat_offset_q <= sum_offset(lane_offset);
      beat_valid_q <= lane_valid;
      beat_first_row_q <= lane_beat_q[4:2] == 3'd0;
      beat_last_row_q <= lane_beat_q[4:2] == 3'd7;
      beat_half_q <= lane_half;
      beat_pair_q <= {lane_beat_q[7:5], lane_beat_q[1:0]};
      beat_slot_q <= lane_slot;
    end
  end

  // BLOCK ACCUMULATORS
  // Half-beats visit the eight blocks of a block row in turn, so the block
  // accumulators rotate by one place per half-beat and the head is always the
  // block of the incoming half. The two newest entries are the presented pair.
  localparam int ROW_BLOCKS = 8;

  block_sums_t [ROW_BLOCKS-1:0] block_q;
  block_sums_t head;
  block_sums_t fresh;
  logic block_clk;

  assign head = beat_first_row_q ? '0 : block_q[0];
  assign fresh.sad_bg = head.sad_bg + 14'(beat_bg_q);
  assign fresh.sad_prev = head.sad_prev + 14'(beat_prv_q);
  assign fresh.count = head.count + 7'(beat_count_q);
  assign fresh.offset = head.offset + {{3{beat_offset_q[11]}}, beat_offset_q};

  mdu_clock_gate u_block_gate (
    .clk(clk),
    .enable(beat_valid_q),
    .test_enable(scan_en),
    .clk_gated(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= '0;
    end else begin
      block_q <= {fresh, block_q[ROW_BLOCKS-1:1]};
    end
  end

  logic [4:0] sums_pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_pair_q <= '0;
      sums_slot <= '0;
    end else begin
      sums_valid <= beat_valid_q && beat_last_row_q && beat_half_q;
      sums_pair_q <= beat_pair_q;
      sums_slot <= beat_slot_q;
    end
  end

  assign sums_block = {sums_pair_q, 1'b0};
  assign sums = block_q[ROW_BLOCKS-1 -: 2];

endmodule
