// Integration trial: the hardened block between its neighbors' boundary registers.
module sultana_mdu_trial (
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
  input  logic [9:0] scan_in,    // 0 to 7 the block's chains, 8 and 9 the top's
  output logic [9:0] scan_out
);

  // RESETS
  // Each neighbor leaves reset through its own synchronizer, at the edge at which the block's logic does.
  logic fetch_rst_n;
  logic search_rst_n;

  mdu_reset_sync u_fetch_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(fetch_rst_n)
  );

  mdu_reset_sync u_search_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(search_rst_n)
  );

  // BLOCK PORTS
  logic [127:0] mdu_cur_data;
  logic mdu_cur_valid;
  logic mdu_cur_ready;
  logic [127:0] mdu_prv_data;
  logic mdu_prv_valid;
  logic mdu_prv_ready;
  logic [127:0] mdu_bgi_data;
  logic mdu_bgi_valid;
  logic mdu_bgi_ready;
  logic [127:0] mdu_bgo_data;
  logic mdu_bgo_valid;
  logic mdu_bgo_ready;
  logic [31:0] mdu_cmd_data;
  logic mdu_cmd_valid;
  logic mdu_cmd_ready;
  logic [39:0] mdu_dec_data;
  logic mdu_dec_valid;
  logic mdu_dec_ready;
  logic [7:0] mdu_scan_out;

  // FETCH ENGINE, NORTH
  trial_stage #(.WIDTH(128)) u_fetch_cur (
    .clk(clk),
    .rst_n(fetch_rst_n),
    .in_data(cur_data),
    .in_valid(cur_valid),
    .in_ready(cur_ready),
    .out_data(mdu_cur_data),
    .out_valid(mdu_cur_valid),
    .out_ready(mdu_cur_ready)
  );

  trial_stage #(.WIDTH(128)) u_fetch_prv (
    .clk(clk),
    .rst_n(fetch_rst_n),
    .in_data(prv_data),
    .in_valid(prv_valid),
    .in_ready(prv_ready),
    .out_data(mdu_prv_data),
    .out_valid(mdu_prv_valid),
    .out_ready(mdu_prv_ready)
  );

  trial_stage #(.WIDTH(128)) u_fetch_bgi (
    .clk(clk),
    .rst_n(fetch_rst_n),
    .in_data(bgi_data),
    .in_valid(bgi_valid),
    .in_ready(bgi_ready),
    .out_data(mdu_bgi_data),
    .out_valid(mdu_bgi_valid),
    .out_ready(mdu_bgi_ready)
  );

  trial_stage #(.WIDTH(128)) u_fetch_bgo (
    .clk(clk),
    .rst_n(fetch_rst_n),
    .in_data(mdu_bgo_data),
    .in_valid(mdu_bgo_valid),
    .in_ready(mdu_bgo_ready),
    .out_data(bgo_data),
    .out_valid(bgo_valid),
    .out_ready(bgo_ready)
  );

  // MOTION SEARCH, SOUTH
  trial_stage #(.WIDTH(32)) u_search_cmd (
    .clk(clk),
    .rst_n(search_rst_n),
    .in_data(cmd_data),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .out_data(mdu_cmd_data),
    .out_valid(mdu_cmd_valid),
    .out_ready(mdu_cmd_ready)
  );

  trial_stage #(.WIDTH(40)) u_search_dec (
    .clk(clk),
    .rst_n(search_rst_n),
    .in_data(mdu_dec_data),
    .in_valid(mdu_dec_valid),
    .in_ready(mdu_dec_ready),
    .out_data(dec_data),
    .out_valid(dec_valid),
    .out_ready(dec_ready)
  );

  // BLOCK
  sultana_mdu u_mdu (
    .cur_data(mdu_cur_data),
    .cur_valid(mdu_cur_valid),
    .cur_ready(mdu_cur_ready),
    .prv_data(mdu_prv_data),
    .prv_valid(mdu_prv_valid),
    .prv_ready(mdu_prv_ready),
    .bgi_data(mdu_bgi_data),
    .bgi_valid(mdu_bgi_valid),
    .bgi_ready(mdu_bgi_ready),
    .bgo_data(mdu_bgo_data),
    .bgo_valid(mdu_bgo_valid),
    .bgo_ready(mdu_bgo_ready),
    .cmd_data(mdu_cmd_data),
    .cmd_valid(mdu_cmd_valid),
    .cmd_ready(mdu_cmd_ready),
    .dec_data(mdu_dec_data),
    .dec_valid(mdu_dec_valid),
    .dec_ready(mdu_dec_ready),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(mdu_scan_out)
  );

  // SCAN
  // The top's two chains are stitched in the layout, which drives their outputs from the last flop of each.
  assign scan_out = {2'b00, mdu_scan_out};

endmodule
