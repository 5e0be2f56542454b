// Input registers, 512-word picture buffers, class state registers and read scheduling of the three luma streams.
module mdu_ingest import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // fetch streams
  input  logic [BEAT_BITS-1:0] cur_data,
  input  logic cur_valid,
  output logic cur_ready,
  input  logic [BEAT_BITS-1:0] prv_data,
  input  logic prv_valid,
  output logic prv_ready,
  input  logic [BEAT_BITS-1:0] bgi_data,
  input  logic bgi_valid,
  output logic bgi_ready,
  // contexts
  input  logic [CTX_SLOTS-1:0] ctx_valid,
  input  logic ctx_retire,
  // classifier
  input  logic class_ready,
  output logic [255:0] state_in,
  input  logic state_release,
  // write-back FIFO
  input  logic pixel_pop,
  // read registers, half a beat each cycle, and their beat
  output logic [8*LANES-1:0] cur_read,
  output logic [8*LANES-1:0] prv_read,
  output logic [8*LANES-1:0] bg_read,
  output logic read_valid,
  output logic read_half,
  output logic [7:0] read_beat,
  output logic [1:0] read_slot,
  output logic [7:0] read_block_state          // incoming state of the beat's two blocks
);

  localparam int STREAMS = 3;
  localparam int CUR = 0;
  localparam int PRV = 1;
  localparam int BGI = 2;
  localparam logic [7:0] LAST_BEAT = 8'(BEATS_PER_CTU - 1);
  localparam logic [7:0] LAST_STATE_BEAT = 8'(STATE_BEATS - 1);
  localparam logic [7:0] FIRST_PAIR_BEAT = 8'd28;    // completes blocks 0 and 1
  localparam logic [3:0] CREDITS = 4'(BGO_FIFO_DEPTH);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(CTX_SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic slot_valid(input logic [CTX_SLOTS-1:0] valid, input logic [1:0] slot);
    logic result;
    result = 1'b0;
    for (int index = 0; index < CTX_SLOTS; index++) begin
      if (slot == 2'(index)) begin
        result = valid[index];
      end
    end
    return result;
  endfunction

  // PORTS
  logic [STREAMS-1:0][BEAT_BITS-1:0] port_data;
  logic [STREAMS-1:0] port_valid;
  logic [STREAMS-1:0] ready_q;
  logic [STREAMS-1:0] ready_next;
  logic [STREAMS-1:0] accept;

  assign port_data = {bgi_data, prv_data, cur_data};
  assign port_valid = {bgi_valid, prv_valid, cur_valid};
  assign accept = port_valid & ready_q;

  assign cur_ready = ready_q[CUR];
  assign prv_ready = ready_q[PRV];
  assign bgi_ready = ready_q[BGI];

  // PORT POSITIONS
  logic [STREAMS-1:0][7:0] port_beat_q;              // next beat at the port within its CTU
  logic [STREAMS-1:0][1:0] port_slot_q;              // context slot of that CTU
  logic [STREAMS-1:0][1:0] lead_q;                   // CTUs started at the port minus CTUs retired
  logic [STREAMS-1:0] port_first;
  logic [STREAMS-1:0] port_last;
  logic bgi_pixels_q;                                // bgi is past the two state beats of its CTU
  logic retire_q;

  for (genvar s = 0; s < STREAMS; s++) begin : g_port
    if (s == BGI) begin : g_state_beats
      assign port_first[s] = !bgi_pixels_q && (port_beat_q[s] == 8'd0);
      assign port_last[s] = bgi_pixels_q && (port_beat_q[s] == LAST_BEAT);
    end else begin : g_pixel_beats
      assign port_first[s] = port_beat_q[s] == 8'd0;
      assign port_last[s] = port_beat_q[s] == LAST_BEAT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_beat_q <= '0;
      port_slot_q <= '0;
      lead_q <= '0;
      bgi_pixels_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        lead_q[s] <= lead_q[s] + 2'(accept[s] && port_first[s]) - 2'(retire_q);
        if (accept[s] && port_last[s]) begin
          port_slot_q[s] <= next_slot(port_slot_q[s]);
        end
      end

      for (int s = 0; s < STREAMS; s++) begin
        if (accept[s] && (port_last[s] || (s == BGI && !bgi_pixels_q && (port_beat_q[s] == LAST_STATE_BEAT)))) begin
          port_beat_q[s] <= 8'd0;
        end else if (accept[s]) begin
          port_beat_q[s] <= port_beat_q[s] + 8'd1;
        end
      end

      if (accept[BGI] && !bgi_pixels_q && (port_beat_q[BGI] == LAST_STATE_BEAT)) begin
        bgi_pixels_q <= 1'b1;
      end else if (accept[BGI] && port_last[BGI]) begin
        bgi_pixels_q <= 1'b0;
      end

      retire_q <= ctx_retire;
    end
  end

  // INPUT REGISTERS
  // The data registers load whenever ready is high: ready promises that the
  // register is empty or drains in that cycle, so a beat without valid is harmless.
  logic [STREAMS-1:0][BEAT_BITS-1:0] hold_data;
  logic [STREAMS-1:0] hold_valid_q;
  logic [STREAMS-1:0] hold_valid_next;
  logic hold_state_q;                                // bgi holds a class state beat
  logic hold_half_q;                                 // state beat 0 or 1

  for (genvar s = 0; s < STREAMS; s++) begin : g_hold
    logic hold_clk;
    logic [BEAT_BITS-1:0] data_q;

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(ready_q[s]),
      .test_enable(scan_en),
      .clk_gated(hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= port_data[s];
      end
    end

    assign hold_data[s] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
      hold_state_q <= 1'b0;
      hold_half_q <= 1'b0;
      ready_q <= '0;
    end else begin
      hold_valid_q <= hold_valid_next;
      if (accept[BGI]) begin
        hold_state_q <= !bgi_pixels_q;
        hold_half_q <= port_beat_q[BGI][0];
      end
      ready_q <= ready_next;
    end
  end

  // BANK WRITES
  logic [STREAMS-1:0][9:0] write_position_q;         // {CTU count, beat} of the next pixel beat to write
  logic [STREAMS-1:0][9:0] write_position_next;
  logic [STREAMS-1:0] holds_pixel;
  logic [STREAMS-1:0] slot_free;
  logic [STREAMS-1:0] bank_busy;
  logic [STREAMS-1:0] write_pixel;
  logic [STREAMS-1:0] drain;
  logic [9:0] read_position_q;                       // {CTU count, beat} of the next beat to read
  logic [9:0] read_position_next;
  logic read_q;
  logic [1:0] state_busy_q;
  logic state_target;
  logic write_state;

  assign holds_pixel[CUR] = hold_valid_q[CUR];
  assign holds_pixel[PRV] = hold_valid_q[PRV];
  assign holds_pixel[BGI] = hold_valid_q[BGI] && !hold_state_q;

  // A stream may fill the other buffer slot, a whole CTU ahead, and no further
  for (genvar s = 0; s < STREAMS; s++) begin : g_write
    assign slot_free[s] = (write_position_q[s][9:8] - read_position_q[9:8]) != 2'd2;
    assign bank_busy[s] = read_q;
    assign write_pixel[s] = holds_pixel[s] && slot_free[s] && !bank_busy[s];
    assign write_position_next[s] = write_position_q[s] + 10'(write_pixel[s]);
  end

  // State beats of CTU n go to state register n mod 2 once it is free
  assign state_target = write_position_q[BGI][8];
  assign write_state = hold_valid_q[BGI] && hold_state_q && !state_busy_q[state_target];

  assign drain[CUR] = write_pixel[CUR];
  assign drain[PRV] = write_pixel[PRV];
  assign drain[BGI] = write_pixel[BGI] || write_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position_q <= '0;
    end else begin
      write_position_q <= write_position_next;
    end
  end

  // READ SCHEDULE
  // A beat is read once all three pictures hold it, and never in two cycles in
  // a row, since the lanes take each beat in two halves and the banks give the
  // cycle between to the writes. The first pair of a CTU is read only while the
  // classifier is ready for it, and every read takes a credit of the write-back
  // FIFO, so the pipeline behind the read never stops.
  logic [STREAMS-1:0] available;
  logic [3:0] credit_q;                              // beats read and not yet left on bgo
  logic data_ready;
  logic class_hold;
  logic credit_hold;
  logic read_next;
  logic stall_next;
  logic [1:0] read_context_q;

  assign read_position_next = read_position_q + 10'(read_q);

  for (genvar s = 0; s < STREAMS; s++) begin : g_available
    assign available[s] = write_position_next[s] != read_position_next;
  end

  assign data_ready = &available;
  assign class_hold = (read_position_next[7:0] == FIRST_PAIR_BEAT) && !class_ready;
  assign credit_hold = credit_q == CREDITS;
  assign read_next = data_ready && !class_hold && !credit_hold && !read_q;
  assign stall_next = data_ready && (class_hold || credit_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_position_q <= '0;
      read_context_q <= '0;
      credit_q <= '0;
    end else begin
      read_q <= read_next;
      read_position_q <= read_position_next;
      if (read_q && (read_position_q[7:0] == LAST_BEAT)) begin
        read_context_q <= next_slot(read_context_q);
      end
      credit_q <= credit_q + 4'(read_next) - 4'(pixel_pop);
    end
  end

  // READY
  // Each ready is computed one cycle ahead from the state that the next cycle
  // will have, so that no ready depends on a valid or on an output's ready in
  // its own cycle. Releases of state registers and retired contexts are seen
  // a cycle late, which only delays a ready.
  logic [STREAMS-1:0] pixel_room_next;
  logic [STREAMS-1:0] drain_next;
  logic [STREAMS-1:0] first_next;
  logic [STREAMS-1:0] header_next;
  logic [STREAMS-1:0][1:0] port_slot_next;
  logic hold_state_next;
  logic state_room_next;

  assign hold_state_next = accept[BGI] ? !bgi_pixels_q : hold_state_q;
  assign state_room_next = !state_busy_q[write_position_next[BGI][8]];

  for (genvar s = 0; s < STREAMS; s++) begin : g_ready
    logic slot_free_next;
    logic bank_busy_next;

    assign hold_valid_next[s] = accept[s] || (hold_valid_q[s] && !drain[s]);
    assign slot_free_next = (write_position_next[s][9:8] - read_position_next[9:8]) != 2'd2;
    assign bank_busy_next = read_next;
    assign pixel_room_next[s] = slot_free_next && !bank_busy_next;

    if (s == BGI) begin : g_state_room
      assign drain_next[s] = hold_state_next ? state_room_next : pixel_room_next[s];
    end else begin : g_pixel_room
      assign drain_next[s] = pixel_room_next[s];
    end

    // Hold the first beat of a CTU until its header is in
    assign first_next[s] = accept[s] ? port_last[s] : port_first[s];
    assign port_slot_next[s] = (accept[s] && port_last[s]) ? next_slot(port_slot_q[s]) : port_slot_q[s];
    assign header_next[s] = !first_next[s] || (slot_valid(ctx_valid, port_slot_next[s]) && (lead_q[s] != 2'd3));

    assign ready_next[s] = (!hold_valid_next[s] || drain_next[s]) && header_next[s] && !stall_next;
  end

  // PICTURE BUFFERS
  mdu_picture_buffer u_cur_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_pixel[CUR]),
    .write_address(write_position_q[CUR][8:0]),
    .write_data(hold_data[CUR]),
    .read_enable(read_q),
    .read_address(read_position_q[8:0]),
    .read_data(cur_read)
  );

  mdu_picture_buffer u_prv_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_pixel[PRV]),
    .write_address(write_position_q[PRV][8:0]),
    .write_data(hold_data[PRV]),
    .read_enable(read_q),
    .read_address(read_position_q[8:0]),
    .read_data(prv_read)
  );

  mdu_picture_buffer u_bgi_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_pixel[BGI]),
    .write_address(write_position_q[BGI][8:0]),
    .write_data(hold_data[BGI]),
    .read_enable(read_q),
    .read_address(read_position_q[8:0]),
    .read_data(bg_read)
  );

  // READ PIPELINE TAGS
  logic bank_valid_q;
  logic [7:0] bank_beat_q;
  logic [1:0] bank_slot_q;
  logic bank_parity_q;
  logic read_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid_q <= 1'b0;
      bank_beat_q <= '0;
      bank_slot_q <= '0;
      bank_parity_q <= 1'b0;
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_beat <= '0;
      read_slot <= '0;
      read_parity <= 1'b0;
    end else begin
      bank_valid_q <= read_q;
      bank_beat_q <= read_position_q[7:0];
      bank_slot_q <= read_context_q;
      bank_parity_q <= read_position_q[8];
      read_valid <= bank_valid_q || (read_valid && !read_half);
      read_half <= read_valid && !read_half;
      if (bank_valid_q) begin
        read_beat <= bank_beat_q;
        read_slot <= bank_slot_q;
        read_parity <= bank_parity_q;
      end
    end
  end

  // Reads are two cycles apart, so a beat's second half always ends before the next beat arrives
  assert property (@(posedge clk) disable iff (!rst_n) bank_valid_q |-> !(read_valid && !read_half));

  // CLASS STATE REGISTERS
  // The classifier frees the registers in CTU order, so CTU n always uses register n mod 2.
  logic [1:0][255:0] state_word;
  logic release_pointer_q;                           // oldest register not yet released

  for (genvar target = 0; target < 2; target++) begin : g_state
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic state_clk;
      logic [127:0] half_q;

      mdu_clock_gate u_gate (
        .clk(clk),
        .enable(write_state && (state_target == 1'(target)) && (hold_half_q == 1'(half))),
        .test_enable(scan_en),
        .clk_gated(state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          half_q <= '0;
        end else begin
          half_q <= hold_data[BGI];
        end
      end

      assign state_word[target][128*half +: 128] = half_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_busy_q <= '0;
      release_pointer_q <= 1'b0;
    end else begin
      for (int target = 0; target < 2; target++) begin
        if (write_state && hold_half_q && (state_target == 1'(target))) begin
          state_busy_q[target] <= 1'b1;
        end else if (state_release && (release_pointer_q == 1'(target))) begin
          state_busy_q[target] <= 1'b0;
        end
      end
      if (state_release) begin
        release_pointer_q <= !release_pointer_q;
      end
    end
  end

  assign state_in = state_word[release_pointer_q];
  assign read_block_state = state_word[read_parity][{read_beat[7:5], read_beat[1:0], 3'b000} +: 8];

endmodule
