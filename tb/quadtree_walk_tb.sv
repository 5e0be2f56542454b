module quadtree_walk_tb;

  import mdu_pkg::*;

  parameter bit SCAN_PORT = 1'b1;               // the base's engine has no scan_en port

  localparam int MAX_CTUS = 2048;
  localparam int FIRST_RECORD_EDGES = 2;        // load edge to the edge that takes the first record
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int RESET_CYCLES = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int MAX_DEPTH = 3;

  // DECISION ROWS
  localparam int ROW_CROSSING = 0;
  localparam int ROW_BACKGROUND = 1;
  localparam int ROW_NO_FOREGROUND = 2;
  localparam int ROW_LEAF = 3;
  localparam int ROW_STATIC = 4;
  localparam int ROW_SPLIT = 5;
  localparam int DECISION_ROWS = 6;
  localparam int NO_PARENT = -1;

  // BLOCK CLASSES OF A SCENE
  localparam int SCENE_BACKGROUND = 0;
  localparam int SCENE_UNCOVERED = 1;
  localparam int SCENE_FOREGROUND = 2;

  // DEC_READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_TOGGLE = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  node_t [NODES-1:0] nodes = '0;
  logic [1:0] nodes_slot = 2'd0;
  logic nodes_load = 1'b0;
  logic quadtree_idle;
  ctx_t [CTX_SLOTS-1:0] ctx_slot = '0;
  logic ctx_retire;
  logic [39:0] dec_data;
  logic dec_valid;
  logic dec_ready = 1'b0;

  if (SCAN_PORT) begin : g_low_power
    mdu_quadtree dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .nodes(nodes),
      .nodes_slot(nodes_slot),
      .nodes_load(nodes_load),
      .quadtree_idle(quadtree_idle),
      .ctx_slot(ctx_slot),
      .ctx_retire(ctx_retire),
      .dec_data(dec_data),
      .dec_valid(dec_valid),
      .dec_ready(dec_ready)
    );
  end else begin : g_base
    mdu_quadtree dut (
      .clk(clk),
      .rst_n(rst_n),
      .nodes(nodes),
      .nodes_slot(nodes_slot),
      .nodes_load(nodes_load),
      .quadtree_idle(quadtree_idle),
      .ctx_slot(ctx_slot),
      .ctx_retire(ctx_retire),
      .dec_data(dec_data),
      .dec_valid(dec_valid),
      .dec_ready(dec_ready)
    );
  end

  real period_ns = 8.333;
  int seed = 1;
  int random_ctus = 1000;
  int errors = 0;

  typedef struct {
    record_t record;
    int ctu;
    int index;                                  // record number within the CTU
    int node;                                   // index in the node array
    int row;                                    // decision row that fired
    int parent_row;
    logic [1:0] flags;                          // {all_background, no_foreground}
    int sad_margin;                             // sad - T_STATICd, depths 0 to 2
    int count_margin;                           // count - T_INTRA, depth 3
  } expected_t;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("QUADTREE WALK FAIL");
      $finish;
    end
  endfunction

  // QUADTREE GEOMETRY
  function automatic int first_node(int depth);
    return ((1 << (2 * depth)) - 1) / 3;
  endfunction

  function automatic int node_of(int depth, int position);
    return first_node(depth) + (position >> (2 * (MAX_DEPTH - depth)));
  endfunction

  function automatic int depth_of(int node);
    return node >= 21 ? 3 : node >= 5 ? 2 : node >= 1 ? 1 : 0;
  endfunction

  function automatic int block_span(int depth);
    return 64 >> (2 * depth);
  endfunction

  function automatic int z_row(int position);
    return 4 * ((position >> 5) & 1) + 2 * ((position >> 3) & 1) + ((position >> 1) & 1);
  endfunction

  function automatic int z_column(int position);
    return 4 * ((position >> 4) & 1) + 2 * ((position >> 2) & 1) + (position & 1);
  endfunction

  function automatic int static_threshold(ctx_t ctx, int depth);
    case (depth)
      0: return ctx.t_static0;
      1: return ctx.t_static1;
      default: return ctx.t_static2;
    endcase
  endfunction

  function automatic string record_text(logic [39:0] bits);
    record_t r;
    r = record_t'(bits);
    return $sformatf({"%h (spare %b last %b error %b sad %0d count %0d summary %0d long %b short %b intra %b part %b ",
                      "2Nx2N %b merge %b skip %b split %b block %0d depth %0d channel %0d)"},
                     bits, r.spare, r.last, r.header_error, r.sad_prev, r.count, r.summary, r.long_term, r.short_term,
                     r.mode_intra, r.mode_inter_part, r.mode_inter_2nx2n, r.mode_merge, r.mode_skip, r.split,
                     r.first_block, r.depth, r.channel);
  endfunction

  // REFERENCE WALK
  node_t build [NODES];                         // the next CTU's node array and context
  ctx_t build_ctx;
  node_t model_nodes [NODES];
  ctx_t model_ctx;
  expected_t model_records [$];

  function automatic void visit(int depth, int position, int parent_row);
    int top;
    int bottom;
    int node;
    int threshold;
    node_t n;
    expected_t e;

    top = z_row(position);
    if (top > model_ctx.rows_minus1) begin
      return;
    end
    bottom = top + (8 >> depth) - 1;
    node = node_of(depth, position);
    n = model_nodes[node];
    threshold = depth < MAX_DEPTH ? static_threshold(model_ctx, depth) : 0;

    e.node = node;
    e.parent_row = parent_row;
    e.flags = {n.all_background, n.no_foreground};
    e.sad_margin = int'(n.sad) - threshold;
    e.count_margin = int'(n.count) - int'(model_ctx.t_intra);
    if (bottom > model_ctx.rows_minus1) begin
      e.row = ROW_CROSSING;
    end else if (n.all_background) begin
      e.row = ROW_BACKGROUND;
    end else if (n.no_foreground) begin
      e.row = ROW_NO_FOREGROUND;
    end else if (depth == MAX_DEPTH) begin
      e.row = ROW_LEAF;
    end else if (int'(n.sad) < threshold) begin
      e.row = ROW_STATIC;
    end else begin
      e.row = ROW_SPLIT;
    end

    e.record = '0;
    e.record.channel = model_ctx.channel;
    e.record.depth = 2'(depth);
    e.record.first_block = 6'(position);
    e.record.count = n.count;
    e.record.sad_prev = n.sad;
    e.record.header_error = model_ctx.header_error;
    e.record.summary = n.all_background ? SUMMARY_BACKGROUND : n.no_foreground ? SUMMARY_UNCOVERED
                                                                              : SUMMARY_FOREGROUND;
    case (e.row)
      ROW_BACKGROUND: begin
        e.record.mode_skip = 1'b1;
        e.record.mode_merge = 1'b1;
        e.record.long_term = 1'b1;
      end
      ROW_NO_FOREGROUND: begin
        e.record.mode_skip = 1'b1;
        e.record.mode_merge = 1'b1;
        e.record.mode_inter_2nx2n = 1'b1;
        e.record.long_term = 1'b1;
      end
      ROW_LEAF: begin
        e.record.mode_merge = 1'b1;
        e.record.mode_inter_2nx2n = 1'b1;
        e.record.mode_inter_part = 1'b1;
        e.record.mode_intra = n.count > model_ctx.t_intra;
        e.record.short_term = 1'b1;
      end
      ROW_STATIC: begin
        e.record.mode_skip = 1'b1;
        e.record.mode_merge = 1'b1;
        e.record.mode_inter_2nx2n = 1'b1;
        e.record.short_term = 1'b1;
      end
      default: begin
        e.record.split = 1'b1;
      end
    endcase
    model_records.push_back(e);

    if (e.row == ROW_CROSSING || e.row == ROW_SPLIT) begin
      for (int child = 0; child < 4; child++) begin
        visit(depth + 1, position + child * block_span(depth + 1), e.row);
      end
    end
  endfunction

  function automatic int reference_walk();
    for (int node = 0; node < NODES; node++) begin
      model_nodes[node] = build[node];
    end
    model_ctx = build_ctx;
    model_records = {};
    visit(0, 0, NO_PARENT);
    model_records[model_records.size() - 1].record.last = 1'b1;
    return model_records.size();
  endfunction

  function automatic bit walk_has(int node, int row, int parent_row);
    void'(reference_walk());
    foreach (model_records[i]) begin
      if (model_records[i].node == node && model_records[i].row == row
          && model_records[i].parent_row == parent_row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STIMULUS

  function automatic ctx_t random_ctx();
    return ctx_t'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic int pick_threshold(int limit, int usual);
    case ($urandom_range(3))
      0: return usual;
      1: return $urandom_range(16);
      2: return $urandom_range(limit);
      default: return $urandom_range(limit - 1, 1);
    endcase
  endfunction

  function automatic ctx_t new_context(int rows_minus1);
    ctx_t c;
    c = random_ctx();
    c.rows_minus1 = 3'(rows_minus1);
    c.header_error = $urandom_range(3) == 0;
    c.x = c.header_error ? 5'(30 + $urandom_range(1)) : 5'($urandom_range(29));
    c.t_static0 = 8'(pick_threshold(255, DEFAULT_T_STATIC0));
    c.t_static1 = 8'(pick_threshold(255, DEFAULT_T_STATIC1));
    c.t_static2 = 8'(pick_threshold(255, DEFAULT_T_STATIC2));
    c.t_intra = 7'(pick_threshold(127, DEFAULT_T_INTRA));
    return c;
  endfunction

  // A value at, beside or far from a threshold.
  function automatic int near(int threshold, int limit);
    case ($urandom_range(6))
      0: return threshold > 0 ? threshold - 1 : 0;
      1: return threshold;
      2: return threshold < limit ? threshold + 1 : limit;
      3: return 0;
      4: return limit;
      default: return $urandom_range(limit);
    endcase
  endfunction

  function automatic node_t free_node(int depth);
    node_t n;
    int pick;
    pick = $urandom_range(99) - (depth < 2 ? 20 : 0);
    {n.all_background, n.no_foreground} = pick < 45 ? 2'b00 : pick < 65 ? 2'b01 : pick < 85 ? 2'b11 : 2'b10;
    n.sad = 8'(depth < MAX_DEPTH ? near(static_threshold(build_ctx, depth), 255) : $urandom_range(255));
    n.count = 7'(near(build_ctx.t_intra, 127));
    return n;
  endfunction

  function automatic void free_nodes();
    for (int node = 0; node < NODES; node++) begin
      build[node] = free_node(depth_of(node));
    end
  endfunction

  // Scenes give each block a class, a count and a SAD to previous, and build the node array from them as the
  // classifier does. Blocks below the picture are background with zero sums.
  int scene_class [64];
  int scene_count [64];
  int scene_sad [64];

  function automatic void scene_block(int position, int block_class);
    scene_class[position] = block_class;
    case (block_class)
      SCENE_FOREGROUND: begin
        scene_count[position] = $urandom_range(127, $urandom_range(1) ? 0 : 16);
        scene_sad[position] = $urandom_range(16383);
      end
      SCENE_UNCOVERED: begin
        scene_count[position] = $urandom_range(64);
        scene_sad[position] = $urandom_range(9000);
      end
      default: begin
        scene_count[position] = $urandom_range($urandom_range(24));
        scene_sad[position] = $urandom_range($urandom_range(1200));
      end
    endcase
  endfunction

  function automatic void random_scene(int style);
    int objects;
    int top [3];
    int bottom [3];
    int left [3];
    int right [3];
    int foreground_percent;
    int uncovered_percent;
    int row;
    int column;
    bit covered;
    bit beside;

    objects = $urandom_range(1, 3);
    for (int i = 0; i < 3; i++) begin
      top[i] = $urandom_range(7);
      bottom[i] = $urandom_range(7, top[i]);
      left[i] = $urandom_range(7);
      right[i] = $urandom_range(7, left[i]);
    end
    foreground_percent = $urandom_range(60);
    uncovered_percent = $urandom_range(40);
    for (int position = 0; position < 64; position++) begin
      row = z_row(position);
      column = z_column(position);
      covered = 1'b0;
      beside = 1'b0;
      for (int i = 0; i < objects; i++) begin
        covered |= row >= top[i] && row <= bottom[i] && column >= left[i] && column <= right[i];
        beside |= row >= top[i] - 1 && row <= bottom[i] + 1 && column >= left[i] - 1 && column <= right[i] + 1;
      end
      case (style)
        0: scene_block(position, $urandom_range(9) == 0 ? SCENE_UNCOVERED : SCENE_BACKGROUND);
        1: scene_block(position, covered ? SCENE_FOREGROUND
                                        : beside && $urandom_range(1) ? SCENE_UNCOVERED
                                        : $urandom_range(19) == 0 ? SCENE_UNCOVERED : SCENE_BACKGROUND);
        2: scene_block(position, $urandom_range(99) < foreground_percent ? SCENE_FOREGROUND
                                 : $urandom_range(99) < uncovered_percent ? SCENE_UNCOVERED : SCENE_BACKGROUND);
        3: scene_block(position, SCENE_FOREGROUND);
        default: scene_block(position, SCENE_BACKGROUND);
      endcase
    end
  endfunction

  function automatic void scene_nodes();
    int span;
    int first;
    int count_sum;
    int sad_sum;
    node_t n;
    for (int position = 0; position < 64; position++) begin
      if (z_row(position) > build_ctx.rows_minus1) begin
        scene_class[position] = SCENE_BACKGROUND;
        scene_count[position] = 0;
        scene_sad[position] = 0;
      end
    end
    for (int depth = 0; depth <= MAX_DEPTH; depth++) begin
      span = block_span(depth);
      for (int cu = 0; cu < (1 << (2 * depth)); cu++) begin
        first = cu * span;
        n.all_background = 1'b1;
        n.no_foreground = 1'b1;
        count_sum = 0;
        sad_sum = 0;
        for (int position = first; position < first + span; position++) begin
          n.all_background &= scene_class[position] == SCENE_BACKGROUND;
          n.no_foreground &= scene_class[position] != SCENE_FOREGROUND;
          count_sum += scene_count[position];
          sad_sum += scene_sad[position];
        end
        n.count = 7'(count_sum > 127 ? 127 : count_sum);
        sad_sum = sad_sum >> (12 - 2 * depth);
        n.sad = 8'(sad_sum > 255 ? 255 : sad_sum);
        build[first_node(depth) + cu] = n;
      end
    end
  endfunction

  // Moves a threshold onto a node of the array, or one above it, so that scenes also meet the compares at
  // their edges.
  function automatic void thresholds_on_nodes();
    int node;
    if ($urandom_range(1)) build_ctx.t_static0 = 8'(build[0].sad + $urandom_range(1));
    node = first_node(1) + $urandom_range(3);
    if ($urandom_range(1)) build_ctx.t_static1 = 8'(build[node].sad + $urandom_range(1));
    node = first_node(2) + $urandom_range(15);
    if ($urandom_range(1)) build_ctx.t_static2 = 8'(build[node].sad + $urandom_range(1));
    node = first_node(3) + $urandom_range(63);
    if ($urandom_range(1)) build_ctx.t_intra = 7'(build[node].count - $urandom_range(1));
  endfunction

  // Every CU above the given depth splits, and every CU at it has the given flags with its sad one under
  // T_STATICd (variant 0) or at it (variant 1), or at depth 3 its count at T_INTRA or one above.
  function automatic void depth_sweep(int depth, logic [1:0] flags, int variant);
    build_ctx = new_context(7);
    build_ctx.t_static0 = 8'($urandom_range(254, 1));
    build_ctx.t_static1 = 8'($urandom_range(254, 1));
    build_ctx.t_static2 = 8'($urandom_range(254, 1));
    build_ctx.t_intra = 7'($urandom_range(126));
    free_nodes();
    for (int node = 0; node < first_node(depth); node++) begin
      build[node].all_background = 1'b0;
      build[node].no_foreground = 1'b0;
      build[node].sad = 8'd255;
    end
    for (int node = first_node(depth); node < first_node(depth + 1); node++) begin
      {build[node].all_background, build[node].no_foreground} = flags;
      if (depth < MAX_DEPTH) begin
        build[node].sad = 8'(static_threshold(build_ctx, depth) - 1 + variant);
      end else begin
        build[node].count = 7'(build_ctx.t_intra + variant);
      end
    end
  endfunction

  // Most CUs above the given depth split, so that random trees also reach the 8x8 CUs.
  function automatic void split_above(int depth, int percent);
    for (int node = 0; node < first_node(depth); node++) begin
      if ($urandom_range(99) < percent) begin
        build[node].all_background = 1'b0;
        build[node].no_foreground = 1'b0;
        build[node].sad = 8'($urandom_range(255, static_threshold(build_ctx, depth_of(node))));
      end
    end
  endfunction

  // All CUs background (variant 0), so that only the CUs across the bottom split, or all splitting.
  function automatic void rows_sweep(int rows_minus1, int variant);
    build_ctx = new_context(rows_minus1);
    free_nodes();
    for (int node = 0; node < NODES; node++) begin
      build[node].all_background = variant == 0;
      build[node].no_foreground = variant == 0;
      build[node].sad = 8'd255;
    end
  endfunction

  // A CU whose blocks are background but for one or more uncovered ones, under a parent with foreground in a
  // sibling, which is not static. The CU's sad sits under its T_STATICd (variant 1) or not (variant 0).
  function automatic void uncovered_under_foreground(int depth, int cu, int variant);
    int span;
    int sibling;
    int target;
    build_ctx = new_context(7);
    random_scene(0);
    span = block_span(depth);
    sibling = cu ^ 1;
    for (int position = cu * span; position < (cu + 1) * span; position++) begin
      scene_block(position, SCENE_BACKGROUND);
    end
    repeat ($urandom_range(1, span)) begin
      scene_block(cu * span + $urandom_range(span - 1), SCENE_UNCOVERED);
    end
    for (int position = sibling * span; position < (sibling + 1) * span; position++) begin
      scene_block(position, $urandom_range(3) == 0 ? SCENE_UNCOVERED : SCENE_FOREGROUND);
      scene_sad[position] = 16383;
    end
    scene_block(sibling * span + $urandom_range(span - 1), SCENE_FOREGROUND);
    scene_nodes();
    build_ctx.t_static0 = 8'($urandom_range(build[0].sad));
    if (depth == 2) begin
      build_ctx.t_static1 = 8'($urandom_range(build[node_of(1, cu * span)].sad));
    end
    target = build[first_node(depth) + cu].sad;
    if (variant == 1 && target < 255) begin
      if (depth == 1) build_ctx.t_static1 = 8'($urandom_range(255, target + 1));
      else build_ctx.t_static2 = 8'($urandom_range(255, target + 1));
    end else begin
      if (depth == 1) build_ctx.t_static1 = 8'($urandom_range(target));
      else build_ctx.t_static2 = 8'($urandom_range(target));
    end
  endfunction

  // Thresholds at the ends of their ranges.
  function automatic void threshold_extremes(int variant);
    build_ctx = new_context($urandom_range(7));
    build_ctx.t_static0 = variant[0] ? 8'd255 : 8'd0;
    build_ctx.t_static1 = variant[0] ? 8'd255 : 8'd0;
    build_ctx.t_static2 = variant[0] ? 8'd255 : 8'd0;
    build_ctx.t_intra = variant[1] ? 7'd127 : 7'd0;
    free_nodes();
  endfunction

  function automatic void random_ctu();
    build_ctx = new_context($urandom_range(3) == 0 ? $urandom_range(7) : 7);
    if ($urandom_range(1)) begin
      free_nodes();
      split_above($urandom_range(3), $urandom_range(100, 50));
    end else begin
      random_scene($urandom_range(3) == 0 ? $urandom_range(4) : $urandom_range(2));
      scene_nodes();
      thresholds_on_nodes();
    end
  endfunction

  // BENCH STATE
  expected_t expected [$];
  longint load_edge [MAX_CTUS];
  longint finish_edge [MAX_CTUS];
  int ctu_slot [MAX_CTUS];
  bit ctu_paced [MAX_CTUS];
  bit ctu_done [MAX_CTUS];
  int ctus = 0;
  int oldest_open = 0;
  int latest_loaded = -1;
  int loading_ctu = -1;
  bit slot_busy [CTX_SLOTS];
  longint retire_edges [$];
  int retire_ctus [$];

  // COVERAGE
  int row_hits [NODES][DECISION_ROWS];
  int flag_hits [NODES][4];
  int static_edge_hits [NODES][2];             // sad one under T_STATICd and stopped, at it and split
  int intra_edge_hits [NODES][2];              // count at T_INTRA without intra, one above with intra
  int nested_uncovered_hits [NODES];           // no foreground under a parent that split on foreground
  int rows_hits [8];
  int header_error_hits [2];
  int slot_hits [CTX_SLOTS];
  int records_taken = 0;
  int paced_records = 0;
  int stalled_offers = 0;
  int overlapped_loads = 0;
  int resets = 0;

  function automatic void count_record(expected_t e);
    row_hits[e.node][e.row]++;
    flag_hits[e.node][e.flags]++;
    if (e.row == ROW_STATIC && e.sad_margin == -1) static_edge_hits[e.node][0]++;
    if (e.row == ROW_SPLIT && e.sad_margin == 0) static_edge_hits[e.node][1]++;
    if (e.row == ROW_LEAF && e.count_margin == 0) intra_edge_hits[e.node][0]++;
    if (e.row == ROW_LEAF && e.count_margin == 1) intra_edge_hits[e.node][1]++;
    if (e.row == ROW_NO_FOREGROUND && e.flags == 2'b01 && e.parent_row == ROW_SPLIT) nested_uncovered_hits[e.node]++;
  endfunction

  // CLOCK AND DEC_READY
  int ready_pattern = READY_HIGH;
  int ready_percent = 50;
  int burst_left = 0;

  initial begin
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = !clk;
    end
  end

  always @(negedge clk) begin
    case (ready_pattern)
      READY_HIGH: dec_ready = 1'b1;
      READY_RANDOM: dec_ready = $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          dec_ready = !dec_ready;
          burst_left = dec_ready ? $urandom_range(1, 12) : $urandom_range(1, 40);
        end
        burst_left--;
      end
      default: dec_ready = !dec_ready;
    endcase
  end

  // MONITOR
  longint edge_count = 0;
  longint last_progress = 0;
  bit offered = 1'b0;                           // a record was offered and not taken at the last edge
  logic [39:0] offered_data;
  bit loaded_last = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      if (dec_valid !== 1'b0 || ctx_retire !== 1'b0 || quadtree_idle !== 1'b1) begin
        fail($sformatf("edge %0d in reset: dec_valid %b ctx_retire %b quadtree_idle %b", edge_count, dec_valid,
                       ctx_retire, quadtree_idle));
      end
      offered = 1'b0;
      loaded_last = 1'b0;
      last_progress = edge_count;
    end else begin
      check_edge();
    end
  end

  function automatic void check_edge();
    bit retire_due;
    bit walk_finished;
    expected_t e;

    // unknowns
    if ($isunknown({dec_valid, ctx_retire, quadtree_idle})) begin
      fail($sformatf("edge %0d: unknown control, dec_valid %b ctx_retire %b quadtree_idle %b", edge_count,
                     dec_valid, ctx_retire, quadtree_idle));
    end
    if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
      fail($sformatf("edge %0d: unknown bits in an offered record, %h", edge_count, dec_data));
    end

    // idle
    if (loaded_last && quadtree_idle !== 1'b0) begin
      fail($sformatf("edge %0d: quadtree_idle high in the cycle after the load of CTU %0d", edge_count,
                     latest_loaded));
    end
    walk_finished = latest_loaded < 0 || (ctu_done[latest_loaded] && finish_edge[latest_loaded] < edge_count);
    if (walk_finished && !loaded_last && quadtree_idle !== 1'b1) begin
      fail($sformatf("edge %0d: quadtree_idle low after every record of CTU %0d was taken", edge_count,
                     latest_loaded));
    end

    // retire
    // ctx_retire is a one-cycle pulse in the cycle after the edge that takes a CTU's last record, and its slot
    // is free from then on.
    retire_due = retire_edges.size() > 0 && retire_edges[0] == edge_count;
    if (ctx_retire !== retire_due) begin
      fail($sformatf("edge %0d: ctx_retire %b, expected %b%s", edge_count, ctx_retire, retire_due,
                     retire_edges.size() > 0 ? $sformatf(" (next retire of CTU %0d due at edge %0d)", retire_ctus[0],
                                                         retire_edges[0]) : ""));
    end
    if (retire_edges.size() > 0 && retire_edges[0] <= edge_count) begin
      slot_busy[ctu_slot[retire_ctus[0]]] = 1'b0;
      void'(retire_edges.pop_front());
      void'(retire_ctus.pop_front());
    end

    // held record
    if (offered && (dec_valid !== 1'b1 || dec_data !== offered_data)) begin
      fail($sformatf("edge %0d: record %h was offered and not taken, then dec_valid %b dec_data %h", edge_count,
                     offered_data, dec_valid, dec_data));
    end

    // pace
    // A CTU loaded with no older record waiting, and with dec_ready high since, has its records taken one a
    // cycle from the second edge after the load.
    if (dec_ready !== 1'b1) begin
      for (int ctu = oldest_open; ctu <= latest_loaded; ctu++) begin
        ctu_paced[ctu] = 1'b0;
      end
    end

    // records
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      last_progress = edge_count;
      if (expected.size() == 0) begin
        fail($sformatf("edge %0d: record %s with none expected", edge_count, record_text(dec_data)));
      end else begin
        e = expected.pop_front();
        records_taken++;
        if (dec_data !== 40'(e.record)) begin
          fail($sformatf("edge %0d: CTU %0d record %0d (node %0d)\n  expected %s\n  got      %s", edge_count,
                         e.ctu, e.index, e.node, record_text(e.record), record_text(dec_data)));
        end else begin
          count_record(e);
        end
        if (ctu_paced[e.ctu]) begin
          paced_records++;
          if (edge_count != load_edge[e.ctu] + FIRST_RECORD_EDGES + e.index) begin
            fail($sformatf("edge %0d: CTU %0d record %0d taken, loaded at edge %0d with dec_ready high, due at %0d",
                           edge_count, e.ctu, e.index, load_edge[e.ctu],
                           load_edge[e.ctu] + FIRST_RECORD_EDGES + e.index));
            ctu_paced[e.ctu] = 1'b0;
          end
        end
        if (e.record.last) begin
          ctu_done[e.ctu] = 1'b1;
          finish_edge[e.ctu] = edge_count;
          retire_edges.push_back(edge_count + 1);
          retire_ctus.push_back(e.ctu);
          while (oldest_open < ctus && ctu_done[oldest_open]) begin
            oldest_open++;
          end
        end
      end
    end
    offered = dec_valid === 1'b1 && dec_ready !== 1'b1;
    offered_data = dec_data;
    stalled_offers += int'(offered);

    // load
    if (nodes_load === 1'b1) begin
      if (quadtree_idle !== 1'b1) begin
        fail($sformatf("edge %0d: the bench loaded CTU %0d while the engine was busy", edge_count, loading_ctu));
      end
      load_edge[loading_ctu] = edge_count;
      latest_loaded = loading_ctu;
      ctu_paced[loading_ctu] = oldest_open == loading_ctu;
      overlapped_loads += int'(oldest_open != loading_ctu);
      rows_hits[ctx_slot[nodes_slot].rows_minus1]++;
      header_error_hits[ctx_slot[nodes_slot].header_error]++;
      slot_hits[nodes_slot]++;
    end
    loaded_last = nodes_load === 1'b1;

    // watchdog
    if (expected.size() > 0 && edge_count - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("edge %0d: no record taken for %0d cycles with %0d expected, the next from CTU %0d",
                     edge_count, WATCHDOG_CYCLES, expected.size(), expected[0].ctu));
      last_progress = edge_count;
    end
  endfunction

  // DRIVER
  // Between loads the node array, nodes_slot and every free context slot change in every cycle, as the
  // classifier and the command decoder move on, so that the walk can only use what it took at the load.
  task automatic next_cycle();
    @(negedge clk);
    nodes_load = 1'b0;
    loading_ctu = -1;
    for (int node = 0; node < NODES; node++) begin
      nodes[node] = node_t'($urandom);
    end
    nodes_slot = 2'($urandom);
    for (int slot = 0; slot < CTX_SLOTS; slot++) begin
      if (!slot_busy[slot]) begin
        ctx_slot[slot] = random_ctx();
      end
    end
  endtask

  task automatic present_ctu(int gap);
    int free_slots [$];
    int slot;
    if (ctus == MAX_CTUS) begin
      fail("too many CTUs for the bench's tables");
      return;
    end

    // context slot
    forever begin
      free_slots = {};
      for (int s = 0; s < CTX_SLOTS; s++) begin
        if (!slot_busy[s]) free_slots.push_back(s);
      end
      if (free_slots.size() > 0) break;
      next_cycle();
    end
    slot = free_slots[$urandom_range(free_slots.size() - 1)];
    slot_busy[slot] = 1'b1;
    ctx_slot[slot] = build_ctx;
    next_cycle();

    // wait for the engine
    while (quadtree_idle !== 1'b1) begin
      next_cycle();
    end
    repeat (gap) begin
      next_cycle();
    end

    // reference
    void'(reference_walk());
    foreach (model_records[i]) begin
      model_records[i].ctu = ctus;
      model_records[i].index = i;
      expected.push_back(model_records[i]);
    end

    // load
    for (int node = 0; node < NODES; node++) begin
      nodes[node] = build[node];
    end
    nodes_slot = 2'(slot);
    nodes_load = 1'b1;
    loading_ctu = ctus;
    ctu_slot[ctus] = slot;
    ctu_done[ctus] = 1'b0;
    ctus++;
  endtask

  function automatic int random_gap();
    case ($urandom_range(7))
      0, 1, 2, 3: return 0;
      4, 5: return $urandom_range(1, 3);
      6: return $urandom_range(4, 12);
      default: return $urandom_range(13, 40);
    endcase
  endfunction

  function automatic void random_ready();
    ready_percent = $urandom_range(95, 10);
    case ($urandom_range(5))
      0, 1: ready_pattern = READY_HIGH;
      2, 3: ready_pattern = READY_RANDOM;
      4: ready_pattern = READY_BURSTS;
      default: ready_pattern = READY_TOGGLE;
    endcase
  endfunction

  // RESET
  // The reset falls between edges, as the asynchronous reset may, and drops every CTU in the engine.
  task automatic reset_engine();
    next_cycle();
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    #(period_ns / 16.0 * 1ns);
    if (dec_valid !== 1'b0 || ctx_retire !== 1'b0 || quadtree_idle !== 1'b1) begin
      fail($sformatf("rst_n low: dec_valid %b ctx_retire %b quadtree_idle %b", dec_valid, ctx_retire,
                     quadtree_idle));
    end
    expected = {};
    retire_edges = {};
    retire_ctus = {};
    for (int ctu = oldest_open; ctu < ctus; ctu++) begin
      ctu_done[ctu] = 1'b1;
      finish_edge[ctu] = edge_count;
    end
    oldest_open = ctus;
    for (int slot = 0; slot < CTX_SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic drain();
    ready_pattern = READY_HIGH;
    for (int cycle = 0; cycle < 10 * WATCHDOG_CYCLES; cycle++) begin
      if (expected.size() == 0 && retire_edges.size() == 0 && quadtree_idle === 1'b1) break;
      next_cycle();
    end
    repeat (8) begin
      next_cycle();
    end
    if (expected.size() != 0 || retire_edges.size() != 0 || quadtree_idle !== 1'b1 || dec_valid !== 1'b0) begin
      fail($sformatf("at the end: %0d records and %0d retires outstanding, quadtree_idle %b, dec_valid %b",
                     expected.size(), retire_edges.size(), quadtree_idle, dec_valid));
    end
  endtask

  // COVERAGE CHECK
  int missing = 0;

  function automatic void require(bit hit, string what);
    if (!hit) begin
      missing++;
      if (missing <= ERROR_LIMIT / 2) begin
        $error("not covered: %s", what);
      end
    end
  endfunction

  function automatic void check_coverage();
    int depth;
    string cu;
    for (int node = 0; node < NODES; node++) begin
      depth = depth_of(node);
      cu = $sformatf("depth %0d CU %0d", depth, node - first_node(depth));
      for (int flags = 0; flags < 4; flags++) begin
        require(flag_hits[node][flags] > 0, $sformatf("%s with flags %b", cu, 2'(flags)));
      end
      require(row_hits[node][ROW_BACKGROUND] > 0, $sformatf("%s stopped as all background", cu));
      require(row_hits[node][ROW_NO_FOREGROUND] > 0, $sformatf("%s stopped as no foreground", cu));
      if (depth > 0) begin
        require(nested_uncovered_hits[node] > 0, $sformatf("%s without foreground under a parent with it", cu));
      end
      if (depth < MAX_DEPTH) begin
        require(row_hits[node][ROW_CROSSING] > 0, $sformatf("%s split across the bottom", cu));
        require(row_hits[node][ROW_STATIC] > 0, $sformatf("%s stopped as static", cu));
        require(row_hits[node][ROW_SPLIT] > 0, $sformatf("%s split", cu));
        require(static_edge_hits[node][0] > 0, $sformatf("%s stopped with sad one under T_STATIC", cu));
        require(static_edge_hits[node][1] > 0, $sformatf("%s split with sad at T_STATIC", cu));
      end else begin
        require(row_hits[node][ROW_LEAF] > 0, $sformatf("%s stopped as an 8x8 leaf", cu));
        require(intra_edge_hits[node][0] > 0, $sformatf("%s with count at T_INTRA", cu));
        require(intra_edge_hits[node][1] > 0, $sformatf("%s with count one above T_INTRA", cu));
      end
    end
    for (int rows = 0; rows < 8; rows++) begin
      require(rows_hits[rows] > 0, $sformatf("rows_minus1 %0d", rows));
    end
    require(header_error_hits[0] > 0 && header_error_hits[1] > 0, "header_error clear and set");
    for (int slot = 0; slot < CTX_SLOTS; slot++) begin
      require(slot_hits[slot] > 0, $sformatf("context slot %0d", slot));
    end
    require(paced_records > 0, "records at one a cycle");
    require(stalled_offers > 0, "records held by dec_ready");
    require(overlapped_loads > 0, "a load while records of the previous CTU wait");
    require(resets > 1, "resets during a walk");
    errors += missing;
  endfunction

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("random_ctus=%d", random_ctus));
    void'($urandom(seed));
    $display("quadtree walk: %s engine, seed %0d", SCAN_PORT ? "low-power" : "base", seed);

    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();

    // depth and rows sweeps, one record a cycle
    ready_pattern = READY_HIGH;
    for (int depth = 0; depth <= MAX_DEPTH; depth++) begin
      for (int flags = 0; flags < 4; flags++) begin
        for (int variant = 0; variant < 2; variant++) begin
          depth_sweep(depth, 2'(flags), variant);
          present_ctu(random_gap());
        end
      end
    end
    for (int rows = 0; rows < 8; rows++) begin
      for (int variant = 0; variant < 2; variant++) begin
        rows_sweep(rows, variant);
        if (variant == 1 && rows >= 6 && reference_walk() != (rows == 7 ? NODES : 77)) begin
          fail($sformatf("the reference walk gives %0d records for a whole tree of %0d rows", reference_walk(),
                         rows + 1));
        end
        present_ctu(random_gap());
      end
    end

    // uncovered CUs under foreground
    ready_pattern = READY_RANDOM;
    ready_percent = 50;
    for (int depth = 1; depth <= 2; depth++) begin
      for (int cu = 0; cu < (1 << (2 * depth)); cu++) begin
        for (int variant = 0; variant < 2; variant++) begin
          uncovered_under_foreground(depth, cu, variant);
          if (!walk_has(first_node(depth) + cu, ROW_NO_FOREGROUND, ROW_SPLIT)) begin
            fail($sformatf("the scene for depth %0d CU %0d does not stop it as no foreground under a split", depth,
                           cu));
          end
          present_ctu(random_gap());
        end
      end
    end

    // the sweeps again under stalls
    ready_pattern = READY_BURSTS;
    for (int depth = 0; depth <= MAX_DEPTH; depth++) begin
      for (int flags = 0; flags < 4; flags++) begin
        depth_sweep(depth, 2'(flags), $urandom_range(1));
        present_ctu(0);
      end
    end
    ready_pattern = READY_TOGGLE;
    for (int variant = 0; variant < 8; variant++) begin
      threshold_extremes(variant);
      present_ctu(random_gap());
    end

    // random CTUs
    for (int ctu = 0; ctu < random_ctus; ctu++) begin
      if (ctu % 8 == 0) random_ready();
      random_ctu();
      present_ctu(random_gap());
    end

    // resets in a walk
    for (int trial = 0; trial < 6; trial++) begin
      random_ready();
      random_ctu();
      present_ctu(0);
      repeat ($urandom_range(trial * 20)) begin
        next_cycle();
      end
      reset_engine();
      for (int ctu = 0; ctu < 3; ctu++) begin
        random_ctu();
        present_ctu(random_gap());
      end
    end

    drain();
    check_coverage();
    $display("quadtree walk: %0d CTUs, %0d records taken, %0d at one a cycle, %0d offers held, %0d loads %s, %0d %s",
             ctus, records_taken, paced_records, stalled_offers, overlapped_loads, "behind a CTU's records", resets,
             "resets");
    $display("quadtree walk: %0d bins not covered, %0d errors", missing, errors);
    if (errors == 0) begin
      $display("QUADTREE WALK PASS");
    end else begin
      $display("QUADTREE WALK FAIL");
    end
    $finish;
  end

endmodule
