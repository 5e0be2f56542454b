// Background-referenced mode decision unit for 16 channels of surveillance video, on 512-word picture banks.
module sultana_mdu import mdu_pkg::*; (
  // current picture
  input  logic [127:0] cur_data,
  input  logic cur_valid,
  output logic cur_ready,
  // previous reconstructed picture
  input  logic [127:0] prv_data,
  input  logic prv_valid,
  output logic prv_ready,
  // background in
  input  logic [127:0] bgi_data,
  input  logic bgi_valid,
  output logic bgi_ready,
  // background write-back
  output logic [127:0] bgo_data,
  output logic bgo_valid,
  input  logic bgo_ready,
  // commands
  input  logic [31:0] cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,
  // decision records
  output logic [39:0] dec_data,
  output logic dec_valid,
  input  logic dec_ready,
  // clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESET
  logic rst_sync_n;

  mdu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // COMMANDS AND CONTEXTS
  ctx_t [CTX_SLOTS-1:0] ctx_slot;
  logic [CTX_SLOTS-1:0] ctx_valid;
  logic ctx_retire;
  logic [CTX_SLOTS-1:0][7:0] slot_pixel_threshold;
  logic [CTX_SLOTS-1:0][2:0] slot_shift;
  logic [CTX_SLOTS-1:0] slot_refresh;
  logic [CTX_SLOTS-1:0][2:0] slot_rows_minus1;

  mdu_command u_command (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .ctx_slot(ctx_slot),
    .ctx_valid(ctx_valid),
    .ctx_retire(ctx_retire)
  );

  for (genvar slot = 0; slot < CTX_SLOTS; slot++) begin : g_context
    assign slot_pixel_threshold[slot] = ctx_slot[slot].t_pix;
    assign slot_shift[slot] = ctx_slot[slot].shift_k;
    assign slot_refresh[slot] = ctx_slot[slot].refresh;
    assign slot_rows_minus1[slot] = ctx_slot[slot].rows_minus1;
  end

  // INGEST AND PICTURE BUFFERS
  logic class_ready;
  logic [255:0] state_in;
  logic state_release;
  logic pixel_pop;
  logic [8*LANES-1:0] cur_read;
  logic [8*LANES-1:0] prv_read;
  logic [8*LANES-1:0] bg_read;
  logic read_valid;
  logic read_half;
  logic [7:0] read_beat;
  logic [1:0] read_slot;
  logic [7:0] read_block_state;

  mdu_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cur_data(cur_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .prv_data(prv_data),
    .prv_valid(prv_valid),
    .prv_ready(prv_ready),
    .bgi_data(bgi_data),
    .bgi_valid(bgi_valid),
    .bgi_ready(bgi_ready),
    .ctx_valid(ctx_valid),
    .ctx_retire(ctx_retire),
    .class_ready(class_ready),
    .state_in(state_in),
    .state_release(state_release),
    .pixel_pop(pixel_pop),
    .cur_read(cur_read),
    .prv_read(prv_read),
    .bg_read(bg_read),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_beat(read_beat),
    .read_slot(read_slot),
    .read_block_state(read_block_state)
  );

  // DIFFERENCE ARRAY
  logic [LANES-1:0][8:0] lane_offset;
  logic [LANES-1:0][7:0] lane_prv_distance;
  logic lane_valid;
  logic lane_half;
  logic [2:0] lane_block_row;
  logic [1:0] lane_slot;
  logic sums_valid;
  logic [5:0] sums_block;
  block_sums_t [1:0] sums;
  logic [1:0] sums_slot;

  mdu_diff_array u_diff_array (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cur_read(cur_read),
    .prv_read(prv_read),
    .bg_read(bg_read),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_beat(read_beat),
    .read_slot(read_slot),
    .slot_pixel_threshold(slot_pixel_threshold),
    .lane_offset(lane_offset),
    .lane_prv_distance(lane_prv_distance),
    .lane_valid(lane_valid),
    .lane_half(lane_half),
    .lane_block_row(lane_block_row),
    .lane_slot(lane_slot),
    .sums_valid(sums_valid),
    .sums_block(sums_block),
    .sums(sums),
    .sums_slot(sums_slot)
  );

  // The first pair of a CTU is read only while class_ready is high, and
  // class_ready falls only once that pair has been taken
  assert property (@(posedge clk) disable iff (!rst_sync_n) (sums_valid && (sums_block == 6'd0)) |-> class_ready);

  // BACKGROUND UPDATER
  logic [255:0] state_new;
  logic state_new_valid;
  logic state_new_taken;

  mdu_bg_update u_bg_update (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .bg_read(bg_read),
    .read_block_state(read_block_state),
    .lane_offset(lane_offset),
    .lane_prv_distance(lane_prv_distance),
    .lane_valid(lane_valid),
    .lane_half(lane_half),
    .lane_block_row(lane_block_row),
    .lane_slot(lane_slot),
    .slot_pixel_threshold(slot_pixel_threshold),
    .slot_shift(slot_shift),
    .slot_refresh(slot_refresh),
    .slot_rows_minus1(slot_rows_minus1),
    .state_new(state_new),
    .state_new_valid(state_new_valid),
    .state_new_taken(state_new_taken),
    .bgo_data(bgo_data),
    .bgo_valid(bgo_valid),
    .bgo_ready(bgo_ready),
    .pixel_pop(pixel_pop)
  );

  // CLASSIFIER
  node_t [NODES-1:0] nodes;
  logic [1:0] nodes_slot;
  logic nodes_load;
  logic quadtree_idle;

  mdu_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_sync_n),
    .sums_valid(sums_valid),
    .sums_block(sums_block),
    .sums(sums),
    .sums_slot(sums_slot),
    .class_ready(class_ready),
    .ctx_slot(ctx_slot),
    .state_in(state_in),
    .state_release(state_release),
    .state_new(state_new),
    .state_new_valid(state_new_valid),
    .state_new_taken(state_new_taken),
    .nodes(nodes),
    .nodes_slot(nodes_slot),
    .nodes_load(nodes_load),
    .quadtree_idle(quadtree_idle)
  );

  // QUADTREE ENGINE
  mdu_quadtree u_quadtree (
    .clk(clk),
    .rst_n(rst_sync_n),
    .nodes(nodes),
    .nodes_slot(nodes_slot),
    .nodes_load(nodes_load),
    .quadtree_idle(quadtree_idle),
    .ctx_slot(ctx_slot),
    .ctx_retire(ctx_retire),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out from the last flop of each chain.
  assign scan_out = 8'd0;

endmodule
