// Single-port 512x16 SRAM with its read data registered at the macro pins.
module mdu_sram_512x16 (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [8:0] address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  logic [15:0] macro_data;

  // A_DLY must be tied high, and the BIST port is held idle.
  RM_IHPSG13_1P_512x16_c2_bm_bist memory (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

  // The macro's clock to output is 6.3 ns at the slow corner, so this register sits at its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
