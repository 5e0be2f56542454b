// One picture's two 512x64 banks, their read registers and the half select into the lanes.
module mdu_picture_buffer import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [8:0] write_address,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [8:0] read_address,
  output logic [8*LANES-1:0] read_data
);

  logic [1:0][63:0] half_data;
  logic read_issued_q;                        // A_DOUT holds the word read in the last cycle
  logic first_half_q;                         // the read registers were loaded at the last edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      first_half_q <= 1'b0;
    end else begin
      read_issued_q <= read_enable;
      first_half_q <= read_issued_q;
    end
  end

  // The ingest writes only in cycles without a read
  assert property (@(posedge clk) disable iff (!rst_n) write_enable |-> !read_enable);

  // BANKS
  // Bank 0 holds pixels 0 to 7 and bank 1 pixels 8 to 15 of each beat, both at one address. The read registers sit
  // at the banks' pins, because A_DOUT settles about 6.5 ns after the clock at the slow corner.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [63:0] macro_data;
    logic read_clk;
    logic [63:0] data_q;

    mdu_sram_512x64 u_bank (
      .clk(clk),
      .write_enable(write_enable),
      .read_enable(read_enable),
      .address(read_enable ? read_address : write_address),
      .write_data(write_data[64*half +: 64]),
      .read_data(macro_data)
    );

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(read_issued_q),
      .test_enable(scan_en),
      .clk_gated(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= macro_data;
      end
    end

    assign half_data[half] = data_q;
  end

  // HALF SELECT
  // A beat stays in the read registers for two cycles, pixels 0 to 7 in the first and 8 to 15 in the second.
  assign read_data = first_half_q ? half_data[0] : half_data[1];

endmodule
