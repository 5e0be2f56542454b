// Command stream decoder with clock-gated context slots.
module mdu_command import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,
  output ctx_t [CTX_SLOTS-1:0] ctx_slot,
  output logic [CTX_SLOTS-1:0] ctx_valid,
  input  logic ctx_retire
);

  // COMMAND DECODE
  logic accept;
  logic register_write;
  logic header;
  logic [3:0] address;
  logic [13:0] value;                        // the widest register keeps bits 13:0

  assign accept = cmd_valid && cmd_ready;
  assign register_write = accept && cmd_data[31:28] == OP_WRITE;
  assign header = accept && cmd_data[31:28] == OP_HEADER;
  assign address = cmd_data[27:24];
  assign value = cmd_data[13:0];

  // PENDING SET
  logic [7:0] t_pix;
  logic [13:0] t_fg;
  logic [6:0] t_count;
  logic [7:0] t_light;
  logic [13:0] t_prev;
  logic [6:0] t_intra;
  logic [7:0] t_static0;
  logic [7:0] t_static1;
  logic [7:0] t_static2;
  logic [2:0] shift_k;

  // The pending set stays on the free clock. The first header after reset reads its defaults, and a gate closed in
  // reset would leave them to the asynchronous reset alone, which a simulation from a random state misses when the
  // reset is already low at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_pix <= DEFAULT_T_PIX;
      t_fg <= DEFAULT_T_FG;
      t_count <= DEFAULT_T_COUNT;
      t_light <= DEFAULT_T_LIGHT;
      t_prev <= DEFAULT_T_PREV;
      t_intra <= DEFAULT_T_INTRA;
      t_static0 <= DEFAULT_T_STATIC0;
      t_static1 <= DEFAULT_T_STATIC1;
      t_static2 <= DEFAULT_T_STATIC2;
      shift_k <= DEFAULT_SHIFT_K;
    end else if (register_write) begin
      unique case (address)
        REG_T_PIX: t_pix <= value[7:0];
        REG_T_FG: t_fg <= value[13:0];
        REG_T_COUNT: t_count <= value[6:0];
        REG_T_LIGHT: t_light <= value[7:0];
        REG_T_PREV: t_prev <= value[13:0];
        REG_T_INTRA: t_intra <= value[6:0];
        REG_T_STATIC0: t_static0 <= value[7:0];
        REG_T_STATIC1: t_static1 <= value[7:0];
        REG_T_STATIC2: t_static2 <= value[7:0];
        REG_SHIFT_K: shift_k <= value[2:0];
        default: ;
      endcase
    end
  end

  // HEADER CONTEXT
  ctx_t arriving;

  always_comb begin
    arriving.channel = cmd_data[27:24];
    arriving.x = cmd_data[23:19];
    arriving.y = cmd_data[18:14];
    arriving.last_column = cmd_data[13];
    arriving.rows_minus1 = cmd_data[12:10];
    arriving.refresh = cmd_data[9];
    arriving.header_error = cmd_data[23:20] == 4'b1111;
    arriving.t_pix = t_pix;
    arriving.t_fg = t_fg;
    arriving.t_count = t_count;
    arriving.t_light = t_light;
    arriving.t_prev = t_prev;
    arriving.t_intra = t_intra;
    arriving.t_static0 = t_static0;
    arriving.t_static1 = t_static1;
    arriving.t_static2 = t_static2;
    arriving.shift_k = shift_k;
  end

  // CONTEXT SLOTS
  logic [1:0] write_slot;
  logic [1:0] retire_slot;
  logic [CTX_SLOTS-1:0] slot_written;
  logic [CTX_SLOTS-1:0] slot_retired;
  logic [CTX_SLOTS-1:0] valid_next;

  always_comb begin
    for (int s = 0; s < CTX_SLOTS; s++) begin
      slot_written[s] = header && write_slot == 2'(s);
      slot_retired[s] = ctx_retire && retire_slot == 2'(s);
    end
  end

  assign valid_next = (ctx_valid | slot_written) & ~slot_retired;

  for (genvar s = 0; s < CTX_SLOTS; s++) begin : g_slot
    logic slot_clk;
    ctx_t slot_q;

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(slot_written[s]),
      .test_enable(scan_en),
      .clk_gated(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= arriving;
      end
    end

    assign ctx_slot[s] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid <= '0;
      write_slot <= 2'd0;
      retire_slot <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      ctx_valid <= valid_next;
      if (header) begin
        write_slot <= write_slot == 2'(CTX_SLOTS - 1) ? 2'd0 : write_slot + 2'd1;
      end
      if (ctx_retire) begin
        retire_slot <= retire_slot == 2'(CTX_SLOTS - 1) ? 2'd0 : retire_slot + 2'd1;
      end
      cmd_ready <= !(&valid_next);
    end
  end

endmodule
