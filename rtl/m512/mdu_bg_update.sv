// Background update of each half pixel beat and the write-back FIFO in front of bgo.
module mdu_bg_update import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // background read register, half a beat a cycle, and the incoming state of the beat's two blocks
  input  logic [8*LANES-1:0] bg_read,
  input  logic [7:0] read_block_state,
  // lane results
  input  logic [LANES-1:0][8:0] lane_offset,
  input  logic [LANES-1:0][7:0] lane_prv_distance,
  input  logic lane_valid,
  input  logic lane_half,
  input  logic [2:0] lane_block_row,
  input  logic [1:0] lane_slot,
  // context fields
  input  logic [CTX_SLOTS-1:0][7:0] slot_pixel_threshold,
  input  logic [CTX_SLOTS-1:0][2:0] slot_shift,
  input  logic [CTX_SLOTS-1:0] slot_refresh,
  input  logic [CTX_SLOTS-1:0][2:0] slot_rows_minus1,
  // new class state
  input  logic [255:0] state_new,
  input  logic state_new_valid,
  output logic state_new_taken,
  // write-back stream
  output logic [BEAT_BITS-1:0] bgo_data,
  output logic bgo_valid,
  input  logic bgo_ready,
  output logic pixel_pop
);

  localparam int INDEX_BITS = 3;                     // BGO_FIFO_DEPTH is 8
  localparam logic [7:0] LAST_BEAT = 8'(BEATS_PER_CTU - 1);

  // BACKGROUND AND STATE
  logic [8*LANES-1:0] bg_q;
  logic [7:0] block_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_q <= '0;
      block_state_q <= '0;
    end else begin
      bg_q <= bg_read;
      block_state_q <= read_block_state;
    end
  end

  // CONTEXT
  logic [7:0] threshold;
  logic [2:0] shift;
  logic refresh;
  logic [2:0] rows_minus1;
  logic in_picture;

  always_comb begin
    threshold = slot_pixel_threshold[0];
    shift = slot_shift[0];
    refresh = slot_refresh[0];
    rows_minus1 = slot_rows_minus1[0];
    for (int slot = 1; slot < CTX_SLOTS; slot++) begin
      if (lane_slot == 2'(slot)) begin
        threshold = slot_pixel_threshold[slot];
        shift = slot_shift[slot];
        refresh = slot_refresh[slot];
        rows_minus1 = slot_rows_minus1[slot];
      end
    end
  end

  assign in_picture = lane_block_row <= rows_minus1;

  // PIXEL UPDATE
  // Each half of a beat lies in one block, whose state the half selects.
  logic [8*LANES-1:0] updated;
  block_state_t state;

  assign state = lane_half ? block_state_q[7:4] : block_state_q[3:0];

  for (genvar pixel = 0; pixel < LANES; pixel++) begin : g_pixel
    logic stable;
    logic background;
    logic foreground;
    logic quiet;
    logic update;
    logic signed [8:0] offset;
    logic [7:0] step;
    logic [7:0] bg;

    assign stable = state.stable == 2'd3;
    assign quiet = lane_prv_distance[pixel] <= threshold;
    assign bg = bg_q[8*pixel +: 8];

    assign background = state.class_code == CLASS_BACKGROUND;
    assign foreground = (state.class_code == CLASS_FOREGROUND) || (state.class_code == CLASS_RESERVED);
    assign update = in_picture && stable && ((background && quiet) || (foreground && refresh));

    // The step never passes cur, so the sum stays within 8 bits
    assign offset = lane_offset[pixel];
    assign step = 8'(offset >>> shift);
    assign updated[8*pixel +: 8] = update ? bg + step : bg;
  end

  // FIFO
  // An entry is written in two halves, and the tail moves on after the second.
  logic [2**INDEX_BITS-1:0][BEAT_BITS-1:0] entry;
  logic [7:0] head_q;                                // pixel beats sent in this CTU, low bits at the FIFO head
  logic [INDEX_BITS:0] tail_q;

  for (genvar index = 0; index < 2**INDEX_BITS; index++) begin : g_entry
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic entry_clk;
      logic [8*LANES-1:0] entry_q;

      mdu_clock_gate u_gate (
        .clk(clk),
        .enable(lane_valid && (lane_half == 1'(half)) && (tail_q[INDEX_BITS-1:0] == INDEX_BITS'(index))),
        .test_enable(scan_en),
        .clk_gated(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= updated;
        end
      end

      assign entry[index][8*LANES*half +: 8*LANES] = entry_q;
    end
  end

  // The read schedule holds a credit for every beat in flight, so a push never finds the FIFO full
  assert property (@(posedge clk) disable iff (!rst_n) lane_valid |-> ((tail_q - head_q[INDEX_BITS:0]) != (INDEX_BITS+1)'(BGO_FIFO_DEPTH)));

  // WRITE-BACK PORT
  // After the 256 pixel beats of a CTU the port sends the two halves of the
  // new state straight from the classifier, which holds it until taken.
  logic sending_state_q;
  logic state_half_q;
  logic pop;

  assign bgo_valid = sending_state_q ? state_new_valid : (head_q[INDEX_BITS:0] != tail_q);
  assign bgo_data = sending_state_q ? (state_half_q ? state_new[255:128] : state_new[127:0]) : entry[head_q[INDEX_BITS-1:0]];
  assign pop = bgo_valid && bgo_ready;
  assign pixel_pop = pop && !sending_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      sending_state_q <= 1'b0;
      state_half_q <= 1'b0;
      state_new_taken <= 1'b0;
    end else begin
      tail_q <= tail_q + (INDEX_BITS+1)'(lane_valid && lane_half);
      if (pixel_pop) begin
        head_q <= head_q + 8'd1;
      end
      if (pixel_pop && (head_q == LAST_BEAT)) begin
        sending_state_q <= 1'b1;
      end else if (pop && state_half_q) begin
        sending_state_q <= 1'b0;
      end
      if (pop && sending_state_q) begin
        state_half_q <= !state_half_q;
      end
      state_new_taken <= pop && sending_state_q && state_half_q;
    end
  end

endmodule
