--- a/rtl/mdu_classifier.sv
+++ b/rtl/mdu_classifier.sv
@@ -16,6 +16,7 @@
   output node_t [NODES-1:0] nodes,
   output logic [1:0] nodes_slot,
   output logic nodes_load,
+  output logic nodes_mostly_foreground,
   input  logic quadtree_idle
 );
 
@@ -204,6 +205,30 @@
     end
   end
 
+  // FOREGROUND COUNT
+  // Raw classes of the blocks in the picture, before dilation. They are registered with the pair sums and counted a
+  // cycle later, off the classification path. The count holds from the last pair until the load.
+  logic [1:0] sum_foreground;
+  logic [6:0] foreground_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_foreground <= '0;
+      foreground_count <= 7'd0;
+    end else begin
+      if (sums_valid) begin
+        for (int k = 0; k < 2; k++) begin
+          sum_foreground[k] <= !pair_below && classified[k].class_code == CLASS_FOREGROUND;
+        end
+      end
+      if (sum_valid) begin
+        foreground_count <= (first64 ? 7'd0 : foreground_count) + 7'(sum_foreground[0]) + 7'(sum_foreground[1]);
+      end
+    end
+  end
+
+  assign nodes_mostly_foreground = foreground_count >= 7'(MOSTLY_FOREGROUND_BLOCKS);
+
   // CTU SETTINGS
   logic [1:0] slot;
   logic [3:0] ctu_channel;
--- a/rtl/mdu_command.sv
+++ b/rtl/mdu_command.sv
@@ -7,7 +7,8 @@
   output logic cmd_ready,
   output ctx_t [CTX_SLOTS-1:0] ctx_slot,
   output logic [CTX_SLOTS-1:0] ctx_valid,
-  input  logic ctx_retire
+  input  logic ctx_retire,
+  output logic [6:0] t_eco
 );
 
   // COMMAND DECODE
@@ -64,6 +65,16 @@
     end
   end
 
+  // GLOBAL THRESHOLD
+  // T_ECO is not copied into the context; the quadtree engine takes its value at each tree start.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      t_eco <= DEFAULT_T_ECO;
+    end else if (register_write && address == REG_T_ECO) begin
+      t_eco <= value[6:0];
+    end
+  end
+
   // HEADER CONTEXT
   ctx_t arriving;
 
--- a/rtl/mdu_pkg.sv
+++ b/rtl/mdu_pkg.sv
@@ -11,6 +11,7 @@
   localparam int CHANNELS = 16;
   localparam int CTX_SLOTS = 3;
   localparam int BGO_FIFO_DEPTH = 8;
+  localparam int MOSTLY_FOREGROUND_BLOCKS = 56;
 
   // COMMAND WORDS
   localparam logic [3:0] OP_WRITE = 4'h1;
@@ -27,7 +28,7 @@
   localparam logic [3:0] REG_T_STATIC1 = 4'd7;
   localparam logic [3:0] REG_T_STATIC2 = 4'd8;
   localparam logic [3:0] REG_SHIFT_K = 4'd9;
-  localparam logic [3:0] REG_T_ECO = 4'd10;   // reserved, ignored by the base revision
+  localparam logic [3:0] REG_T_ECO = 4'd10;
 
   // REGISTER DEFAULTS
   localparam logic [7:0] DEFAULT_T_PIX = 8'd20;
@@ -40,6 +41,7 @@
   localparam logic [7:0] DEFAULT_T_STATIC1 = 8'd3;
   localparam logic [7:0] DEFAULT_T_STATIC2 = 8'd4;
   localparam logic [2:0] DEFAULT_SHIFT_K = 3'd3;
+  localparam logic [6:0] DEFAULT_T_ECO = 7'd127;
 
   // BLOCK CLASSES
   localparam logic [1:0] CLASS_BACKGROUND = 2'd0;
@@ -92,7 +94,7 @@
 
   // DECISION RECORD
   typedef struct packed {
-    logic spare;                              // 39, zero in the base revision
+    logic mostly_foreground;                  // 39
     logic last;                               // 38
     logic header_error;                       // 37
     logic [7:0] sad_prev;                     // 36:29, per pixel
--- a/rtl/mdu_quadtree.sv
+++ b/rtl/mdu_quadtree.sv
@@ -5,6 +5,8 @@
   input  node_t [NODES-1:0] nodes,
   input  logic [1:0] nodes_slot,
   input  logic nodes_load,
+  input  logic nodes_mostly_foreground,
+  input  logic [6:0] t_eco,
   output logic quadtree_idle,
   input  ctx_t [CTX_SLOTS-1:0] ctx_slot,
   output logic ctx_retire,
@@ -54,6 +56,8 @@
   logic [7:0] load_t_static0;
   logic [7:0] load_t_static1;
   logic [7:0] load_t_static2;
+  logic [6:0] walk_t_eco;
+  logic walk_mostly_foreground;
 
   always_comb begin
     unique case (nodes_slot)
@@ -85,6 +89,8 @@
       depth1_static <= '0;
       depth2_static <= '0;
       slot <= 2'd0;
+      walk_t_eco <= DEFAULT_T_ECO;
+      walk_mostly_foreground <= 1'b0;
     end else if (nodes_load) begin
       depth0_node <= nodes[0];
       depth0_static <= nodes[0].sad < load_t_static0;
@@ -100,6 +106,8 @@
         depth3_nodes[i] <= nodes[21+i];
       end
       slot <= nodes_slot;
+      walk_t_eco <= t_eco;
+      walk_mostly_foreground <= nodes_mostly_foreground;
     end
   end
 
@@ -166,6 +174,7 @@
   logic [2:0] top_row;
   logic [2:0] bottom_row;
   logic crosses_bottom;
+  logic busy_background;                     // a 32x32 or 16x16 CU of background blocks with count at least T_ECO
   logic stop;
   logic intra_allowed;
   logic [8:0] after_subtree;
@@ -183,8 +192,15 @@
   end
 
   assign crosses_bottom = bottom_row > walk_rows_minus1;
+
+  // The T_ECO compare reads the count of the upper nodes' own multiplexer, so that the stop decision never waits for
+  // the 8x8 select.
+  assign busy_background = (depth == 2'd1 || depth == 2'd2) && upper_node.all_background
+                           && upper_node.count >= walk_t_eco;
+
   assign stop = depth == 2'd3
-                || (!crosses_bottom && (upper_node.all_background || upper_node.no_foreground || upper_static));
+                || (!crosses_bottom && !busy_background
+                    && (upper_node.all_background || upper_node.no_foreground || upper_static));
   assign intra_allowed = current_node.count > walk_t_intra;
   assign after_subtree = next_after_subtree(depth, position, walk_rows_minus1);
   assign last_visit = stop && after_subtree[8];
@@ -225,6 +241,7 @@
     visit_record.sad_prev = current_node.sad;
     visit_record.header_error = walk_header_error;
     visit_record.last = last_visit;
+    visit_record.mostly_foreground = walk_mostly_foreground;
     if (current_node.all_background) begin
       visit_record.summary = SUMMARY_BACKGROUND;
     end else if (current_node.no_foreground) begin
--- a/rtl/sultana_mdu.sv
+++ b/rtl/sultana_mdu.sv
@@ -51,6 +51,7 @@
   logic [CTX_SLOTS-1:0][2:0] slot_shift;
   logic [CTX_SLOTS-1:0] slot_refresh;
   logic [CTX_SLOTS-1:0][2:0] slot_rows_minus1;
+  logic [6:0] t_eco;
 
   mdu_command u_command (
     .clk(clk),
@@ -60,7 +61,8 @@
     .cmd_ready(cmd_ready),
     .ctx_slot(ctx_slot),
     .ctx_valid(ctx_valid),
-    .ctx_retire(ctx_retire)
+    .ctx_retire(ctx_retire),
+    .t_eco(t_eco)
   );
 
   for (genvar slot = 0; slot < CTX_SLOTS; slot++) begin : g_context
@@ -181,6 +183,7 @@
   node_t [NODES-1:0] nodes;
   logic [1:0] nodes_slot;
   logic nodes_load;
+  logic nodes_mostly_foreground;
   logic quadtree_idle;
 
   mdu_classifier u_classifier (
@@ -200,6 +203,7 @@
     .nodes(nodes),
     .nodes_slot(nodes_slot),
     .nodes_load(nodes_load),
+    .nodes_mostly_foreground(nodes_mostly_foreground),
     .quadtree_idle(quadtree_idle)
   );
 
@@ -210,6 +214,8 @@
     .nodes(nodes),
     .nodes_slot(nodes_slot),
     .nodes_load(nodes_load),
+    .nodes_mostly_foreground(nodes_mostly_foreground),
+    .t_eco(t_eco),
     .quadtree_idle(quadtree_idle),
     .ctx_slot(ctx_slot),
     .ctx_retire(ctx_retire),
