// Differences of one pixel against background and previous picture.
module mdu_diff_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] cur,
  input  logic [7:0] prv,
  input  logic [7:0] bg,
  input  logic [7:0] threshold,
  output logic [7:0] bg_distance,                // |cur - bg|
  output logic [7:0] prv_distance,               // |cur - prv|
  output logic [8:0] offset,                     // cur - bg, two's complement
  output logic over_threshold                    // |cur - bg| > threshold
);

  logic [8:0] bg_difference;
  logic [8:0] prv_difference;
  logic [7:0] bg_magnitude;
  logic [7:0] prv_magnitude;

  assign bg_difference = {1'b0, cur} - {1'b0, bg};
  assign prv_difference = {1'b0, cur} - {1'b0, prv};
  assign bg_magnitude = bg_difference[8] ? bg - cur : bg_difference[7:0];
  assign prv_magnitude = prv_difference[8] ? prv - cur : prv_difference[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_distance <= '0;
      prv_distance <= '0;
      offset <= '0;
      over_threshold <= 1'b0;
    end else begin
      bg_distance <= bg_magnitude;
      prv_distance <= prv_magnitude;
      offset <= bg_difference;
      over_threshold <= bg_magnitude > threshold;
    end
  end

endmodule
