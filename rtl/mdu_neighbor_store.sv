// Neighbor classes of every channel, read before a CTU's dilation and written once it is classified.
module mdu_neighbor_store import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] channel,
  input  logic [4:0] x,
  input  logic [4:0] y,
  input  logic last_column,
  input  logic header_error,
  input  logic read_start,
  input  logic write_start,
  input  logic [15:0] bottom_row,             // raw classes of block row 7, column c in bits 2c+1:2c
  input  logic [15:0] right_column,           // raw classes of block column 7, row r in bits 2r+1:2r
  output logic busy,
  output logic [7:0] above,                   // foreground flags of the block row above the CTU
  output logic above_left,
  output logic above_right,
  output logic [7:0] left                     // foreground flags of the block column left of the CTU
);

  localparam logic [4:0] WORD_COLUMN = 5'd30;
  localparam logic [4:0] WORD_CORNER = 5'd31;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    WRITE_ROW = 3'd1,
    WRITE_COLUMN = 3'd2,
    WRITE_CORNER = 3'd3,
    READ_ABOVE = 3'd4,
    READ_ABOVE_RIGHT = 3'd5,
    READ_LEFT = 3'd6,
    READ_CORNER = 3'd7
  } access_t;

  // ACCESS SEQUENCE
  access_t access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= IDLE;
    end else begin
      unique case (access)
        IDLE: begin
          if (write_start && !header_error) begin
            access <= WRITE_ROW;
          end else if (read_start && !header_error) begin
            access <= READ_ABOVE;
          end
        end
        WRITE_ROW: access <= WRITE_COLUMN;
        WRITE_COLUMN: access <= WRITE_CORNER;
        WRITE_CORNER: access <= IDLE;
        READ_ABOVE: access <= READ_ABOVE_RIGHT;
        READ_ABOVE_RIGHT: access <= READ_LEFT;
        READ_LEFT: access <= READ_CORNER;
        default: access <= IDLE;
      endcase
    end
  end

  // MEMORY
  logic memory_enable;
  logic memory_write;
  logic [4:0] word;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic [1:0] corner_class;                   // old block 7 of word x, saved into word 31

  assign memory_enable = access != IDLE;
  assign memory_write = !access[2];

  always_comb begin
    unique case (access)
      WRITE_ROW, READ_ABOVE: word = x;
      READ_ABOVE_RIGHT: word = x + 5'd1;
      WRITE_COLUMN, READ_LEFT: word = WORD_COLUMN;
      default: word = WORD_CORNER;
    endcase
  end

  always_comb begin
    unique case (access)
      WRITE_ROW: write_data = bottom_row;
      WRITE_COLUMN: write_data = right_column;
      default: write_data = {14'd0, corner_class};
    endcase
  end

  mdu_sram_512x16 memory (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_enable),
    .write(memory_write),
    .address({channel, word}),
    .write_data(write_data),
    .read_data(read_data)
  );

  // READ TAGS
  logic issued_valid;
  logic [1:0] issued_word;
  logic returned_valid;
  logic [1:0] returned_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_word <= 2'd0;
      returned_valid <= 1'b0;
      returned_word <= 2'd0;
    end else begin
      issued_valid <= access[2];
      issued_word <= access[1:0];
      returned_valid <= issued_valid;
      returned_word <= issued_word;
    end
  end

  assign busy = access != IDLE || issued_valid || returned_valid;

  // CHANNEL VALID FLAGS
  logic [CHANNELS-1:0] channel_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (write_start && !header_error && x == 5'd0 && y == 5'd0) begin
      channel_valid[channel] <= 1'b1;
    end
  end

  // NEIGHBOR FLAGS
  logic use_above;
  logic use_left;
  logic use_above_right;
  logic [7:0] foreground;

  assign use_above = channel_valid[channel] && y != 5'd0;
  assign use_left = channel_valid[channel] && x != 5'd0;
  assign use_above_right = use_above && !last_column && x < 5'd29;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      foreground[i] = read_data[2*i +: 2] == CLASS_FOREGROUND;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
      above_left <= 1'b0;
      above_right <= 1'b0;
      left <= '0;
      corner_class <= 2'd0;
    end else if (read_start) begin
      above <= '0;
      above_left <= 1'b0;
      above_right <= 1'b0;
      left <= '0;
      corner_class <= 2'd0;
    end else if (returned_valid) begin
      unique case (returned_word)
        2'd0: begin
          above <= use_above ? foreground : 8'd0;
          corner_class <= use_above ? read_data[15:14] : 2'd0;
        end
        2'd1: above_right <= use_above_right && foreground[0];
        2'd2: left <= use_left ? foreground : 8'd0;
        default: above_left <= use_above && use_left && foreground[0];
      endcase
    end
  end

endmodule
