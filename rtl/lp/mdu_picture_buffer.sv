// One picture's four banks in two bank pairs, with the pair select into a clock-gated read register.
module mdu_picture_buffer import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic write_pair,
  input  logic [7:0] write_address,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic read_pair,
  input  logic [7:0] read_address,
  input  logic read_load,                     // bank data of a read arrives in this cycle
  output logic [BEAT_BITS-1:0] read_data
);

  logic [1:0][BEAT_BITS-1:0] pair_data;
  logic [1:0] read_pair_q;                    // one copy for each routing channel

  // BANK PAIRS
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_read;
    logic pair_write;
    logic [7:0] pair_address;

    assign pair_read = read_enable && (read_pair == 1'(pair));
    assign pair_write = write_enable && (write_pair == 1'(pair));
    assign pair_address = pair_read ? read_address : write_address;

    // Bank 0 holds pixels 0 to 7, bank 1 pixels 8 to 15
    for (genvar half = 0; half < 2; half++) begin : g_bank
      mdu_sram_256x64 u_bank (
        .clk(clk),
        .write_enable(pair_write),
        .read_enable(pair_read),
        .address(pair_address),
        .write_data(write_data[64*half +: 64]),
        .read_data(pair_data[pair][64*half +: 64])
      );
    end
  end

  // PAIR SELECT
  // Each half has its own select register, read register and gate, so that they can sit in the routing channel
  // between the two banks of that half.
  for (genvar half = 0; half < 2; half++) begin : g_select
    logic read_clk;
    logic [63:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pair_q[half] <= 1'b0;
      end else begin
        read_pair_q[half] <= read_pair;
      end
    end

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(read_load),
      .test_enable(scan_en),
      .clk_gated(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= read_pair_q[half] ? pair_data[1][64*half +: 64] : pair_data[0][64*half +: 64];
      end
    end

    assign read_data[64*half +: 64] = data_q;
  end

endmodule
