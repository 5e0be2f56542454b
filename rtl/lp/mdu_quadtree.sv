// Depth-first walk of the CU quadtree with clock-gated node copy and record registers.
module mdu_quadtree import mdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  node_t [NODES-1:0] nodes,
  input  logic [1:0] nodes_slot,
  input  logic nodes_load,
  output logic quadtree_idle,
  input  ctx_t [CTX_SLOTS-1:0] ctx_slot,
  output logic ctx_retire,
  output logic [39:0] dec_data,
  output logic dec_valid,
  input  logic dec_ready
);

  // Next CU in visiting order once the subtree of (depth, position) is finished, skipping CUs wholly below
  // the picture. Only a bottom-left child can be wholly below, and then its bottom-right sibling is too.
  function automatic logic [8:0] next_after_subtree(input logic [1:0] depth, input logic [5:0] position,
                                                     input logic [2:0] last_row);
    logic [5:0] candidate;
    logic [1:0] next_depth;
    logic found;
    logic [1:0] digit;
    logic [2:0] lower_row;                    // top row of the bottom-left sibling
    candidate = position;
    next_depth = 2'd0;
    found = 1'b0;
    for (int level = 3; level >= 1; level--) begin
      if (!found && depth >= 2'(level)) begin
        digit = candidate[2*(3-level) +: 2];
        lower_row = {candidate[5], candidate[3], candidate[1]};
        lower_row[3-level] = 1'b1;
        if (digit == 2'd3 || (digit == 2'd1 && lower_row > last_row)) begin
          candidate[2*(3-level) +: 2] = 2'd0;
        end else begin
          candidate[2*(3-level) +: 2] = digit + 2'd1;
          next_depth = 2'(level);
          found = 1'b1;
        end
      end
    end
    next_after_subtree = {!found, next_depth, candidate};
  endfunction

  // NODE COPY
  node_t depth0_node;
  node_t [3:0] depth1_nodes;
  node_t [15:0] depth2_nodes;
  node_t [63:0] depth3_nodes;
  logic depth0_static;                        // SAD to previous under T_STATIC0
  logic [3:0] depth1_static;
  logic [15:0] depth2_static;
  logic [1:0] slot;
  logic [7:0] load_t_static0;
  logic [7:0] load_t_static1;
  logic [7:0] load_t_static2;

  always_comb begin
    unique case (nodes_slot)
      2'd0: begin
        load_t_static0 = ctx_slot[0].t_static0;
        load_t_static1 = ctx_slot[0].t_static1;
        load_t_static2 = ctx_slot[0].t_static2;
      end
      2'd1: begin
        load_t_static0 = ctx_slot[1].t_static0;
        load_t_static1 = ctx_slot[1].t_static1;
        load_t_static2 = ctx_slot[1].t_static2;
      end
      default: begin
        load_t_static0 = ctx_slot[2].t_static0;
        load_t_static1 = ctx_slot[2].t_static1;
        load_t_static2 = ctx_slot[2].t_static2;
      end
    endcase
  end

  // The copy loads once per CTU, so its clock runs only at nodes_load. The 8x8 nodes are split by
  // quadrant into four groups, each with a gate of its own.
  logic upper_clk;

  mdu_clock_gate u_upper_gate (
    .clk(clk),
    .enable(nodes_load),
    .test_enable(scan_en),
    .clk_gated(upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth0_node <= '0;
      depth1_nodes <= '0;
      depth2_nodes <= '0;
      depth0_static <= 1'b0;
      depth1_static <= '0;
      depth2_static <= '0;
      slot <= 2'd0;
    end else begin
      depth0_node <= nodes[0];
      depth0_static <= nodes[0].sad < load_t_static0;
      for (int i = 0; i < 4; i++) begin
        depth1_nodes[i] <= nodes[1+i];
        depth1_static[i] <= nodes[1+i].sad < load_t_static1;
      end
      for (int i = 0; i < 16; i++) begin
        depth2_nodes[i] <= nodes[5+i];
        depth2_static[i] <= nodes[5+i].sad < load_t_static2;
      end
      slot <= nodes_slot;
    end
  end

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic quadrant_clk;
    node_t [15:0] quadrant_q;

    mdu_clock_gate u_gate (
      .clk(clk),
      .enable(nodes_load),
      .test_enable(scan_en),
      .clk_gated(quadrant_clk)
    );

    always_ff @(posedge quadrant_clk or negedge rst_n) begin
      if (!rst_n) begin
        quadrant_q <= '0;
      end else begin
        quadrant_q <= nodes[21+16*quadrant +: 16];
      end
    end

    assign depth3_nodes[16*quadrant +: 16] = quadrant_q;
  end

  // WALK STATE
  logic walking;
  logic [1:0] depth;
  logic [5:0] position;                       // Z index of the CU's top-left block
  logic [3:0] walk_channel;
  logic [2:0] walk_rows_minus1;
  logic walk_header_error;
  logic [6:0] walk_t_intra;
  logic advance;

  always_comb begin
    unique case (slot)
      2'd0: begin
        walk_channel = ctx_slot[0].channel;
        walk_rows_minus1 = ctx_slot[0].rows_minus1;
        walk_header_error = ctx_slot[0].header_error;
        walk_t_intra = ctx_slot[0].t_intra;
      end
      2'd1: begin
        walk_channel = ctx_slot[1].channel;
        walk_rows_minus1 = ctx_slot[1].rows_minus1;
        walk_header_error = ctx_slot[1].header_error;
        walk_t_intra = ctx_slot[1].t_intra;
      end
      default: begin
        walk_channel = ctx_slot[2].channel;
        walk_rows_minus1 = ctx_slot[2].rows_minus1;
        walk_header_error = ctx_slot[2].header_error;
        walk_t_intra = ctx_slot[2].t_intra;
      end
    endcase
  end

  // NODE SELECT
  // Depths 0 to 2 have their own multiplexer so that the stop decision never waits for the 64-way select
  // of the 8x8 nodes, which always stop.
  node_t upper_node;
  logic upper_static;
  node_t current_node;

  always_comb begin
    unique case (depth)
      2'd0: begin
        upper_node = depth0_node;
        upper_static = depth0_static;
      end
      2'd1: begin
        upper_node = depth1_nodes[position[5:4]];
        upper_static = depth1_static[position[5:4]];
      end
      default: begin
        upper_node = depth2_nodes[position[5:2]];
        upper_static = depth2_static[position[5:2]];
      end
    endcase
  end

  assign current_node = depth == 2'd3 ? depth3_nodes[position] : upper_node;

  // STOP DECISION
  logic [2:0] top_row;
  logic [2:0] bottom_row;
  logic crosses_bottom;
  logic stop;
  logic intra_allowed;
  logic [8:0] after_subtree;
  logic last_visit;

  assign top_row = {position[5], position[3], position[1]};

  always_comb begin
    unique case (depth)
      2'd0: bottom_row = 3'd7;
      2'd1: bottom_row = top_row | 3'b011;
      2'd2: bottom_row = top_row | 3'b001;
      default: bottom_row = top_row;
    endcase
  end

  assign crosses_bottom = bottom_row > walk_rows_minus1;
  assign stop = depth == 2'd3
                || (!crosses_bottom && (upper_node.all_background || upper_node.no_foreground || upper_static));
  assign intra_allowed = current_node.count > walk_t_intra;
  assign after_subtree = next_after_subtree(depth, position, walk_rows_minus1);
  assign last_visit = stop && after_subtree[8];

  // NEXT NODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      depth <= 2'd0;
      position <= 6'd0;
    end else if (nodes_load) begin
      walking <= 1'b1;
      depth <= 2'd0;
      position <= 6'd0;
    end else if (advance) begin
      walking <= !last_visit;
      if (stop) begin
        depth <= after_subtree[7:6];
        position <= after_subtree[5:0];
      end else begin
        depth <= depth + 2'd1;
      end
    end
  end

  assign quadtree_idle = !walking;

  // RECORD
  record_t visit_record;

  always_comb begin
    visit_record = '0;
    visit_record.channel = walk_channel;
    visit_record.depth = depth;
    visit_record.first_block = position;
    visit_record.split = !stop;
    visit_record.count = current_node.count;
    visit_record.sad_prev = current_node.sad;
    visit_record.header_error = walk_header_error;
    visit_record.last = last_visit;
    if (current_node.all_background) begin
      visit_record.summary = SUMMARY_BACKGROUND;
    end else if (current_node.no_foreground) begin
      visit_record.summary = SUMMARY_UNCOVERED;
    end else begin
      visit_record.summary = SUMMARY_FOREGROUND;
    end
    if (stop) begin
      if (current_node.all_background) begin
        visit_record.mode_skip = 1'b1;
        visit_record.mode_merge = 1'b1;
        visit_record.long_term = 1'b1;
      end else if (current_node.no_foreground) begin
        visit_record.mode_skip = 1'b1;
        visit_record.mode_merge = 1'b1;
        visit_record.mode_inter_2nx2n = 1'b1;
        visit_record.long_term = 1'b1;
      end else if (depth == 2'd3) begin
        visit_record.mode_merge = 1'b1;
        visit_record.mode_inter_2nx2n = 1'b1;
        visit_record.mode_inter_part = 1'b1;
        visit_record.mode_intra = intra_allowed;
        visit_record.short_term = 1'b1;
      end else begin
        visit_record.mode_skip = 1'b1;
        visit_record.mode_merge = 1'b1;
        visit_record.mode_inter_2nx2n = 1'b1;
        visit_record.short_term = 1'b1;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  logic output_valid;
  record_t output_record;
  logic skid_valid;
  record_t skid_record;

  logic output_open;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  assign advance = walking && !skid_valid;
  assign output_open = !output_valid || dec_ready;
  assign output_load = output_open && (skid_valid || advance);
  assign skid_load = !output_open && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      output_valid <= skid_valid || advance;
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b1;
    end
  end

  mdu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .clk_gated(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_record <= '0;
    end else begin
      output_record <= skid_valid ? skid_record : visit_record;
    end
  end

  mdu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .clk_gated(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_record <= '0;
    end else begin
      skid_record <= visit_record;
    end
  end

  assign dec_valid = output_valid;
  assign dec_data = output_record;

  // RETIRE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_retire <= 1'b0;
    end else begin
      ctx_retire <= output_valid && dec_ready && output_record.last;
    end
  end

endmodule
