// Shared sizes, formats and codes of the mode decision unit with 512-word picture banks.
package mdu_pkg;

  // SIZES
  localparam int LANES = 8;                   // pixels per cycle in the difference array, half a beat
  localparam int BEAT_BITS = 128;
  localparam int BEATS_PER_CTU = 256;
  localparam int STATE_BEATS = 2;
  localparam int BLOCKS = 64;
  localparam int NODES = 85;
  localparam int CHANNELS = 16;
  localparam int CTX_SLOTS = 3;
  localparam int BGO_FIFO_DEPTH = 8;

  // COMMAND WORDS
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_HEADER = 4'h2;

  // REGISTER ADDRESSES
  localparam logic [3:0] REG_T_PIX = 4'd0;
  localparam logic [3:0] REG_T_FG = 4'd1;
  localparam logic [3:0] REG_T_COUNT = 4'd2;
  localparam logic [3:0] REG_T_LIGHT = 4'd3;
  localparam logic [3:0] REG_T_PREV = 4'd4;
  localparam logic [3:0] REG_T_INTRA = 4'd5;
  localparam logic [3:0] REG_T_STATIC0 = 4'd6;
  localparam logic [3:0] REG_T_STATIC1 = 4'd7;
  localparam logic [3:0] REG_T_STATIC2 = 4'd8;
  localparam logic [3:0] REG_SHIFT_K = 4'd9;
  localparam logic [3:0] REG_T_ECO = 4'd10;   // reserved, ignored by the base revision

  // REGISTER DEFAULTS
  localparam logic [7:0] DEFAULT_T_PIX = 8'd20;
  localparam logic [13:0] DEFAULT_T_FG = 14'd1024;
  localparam logic [6:0] DEFAULT_T_COUNT = 7'd16;
  localparam logic [7:0] DEFAULT_T_LIGHT = 8'd48;
  localparam logic [13:0] DEFAULT_T_PREV = 14'd512;
  localparam logic [6:0] DEFAULT_T_INTRA = 7'd32;
  localparam logic [7:0] DEFAULT_T_STATIC0 = 8'd2;
  localparam logic [7:0] DEFAULT_T_STATIC1 = 8'd3;
  localparam logic [7:0] DEFAULT_T_STATIC2 = 8'd4;
  localparam logic [2:0] DEFAULT_SHIFT_K = 3'd3;

  // BLOCK CLASSES
  localparam logic [1:0] CLASS_BACKGROUND = 2'd0;
  localparam logic [1:0] CLASS_FOREGROUND = 2'd1;
  localparam logic [1:0] CLASS_UNCOVERED = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;   // never written, read as foreground

  // CTU CONTEXT
  typedef struct packed {
    logic [3:0] channel;
    logic [4:0] x;
    logic [4:0] y;
    logic last_column;
    logic [2:0] rows_minus1;                  // valid block rows minus one
    logic refresh;
    logic header_error;                       // x of 30 or more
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
  } ctx_t;

  // BLOCK SUMS
  typedef struct packed {
    logic [13:0] sad_bg;
    logic [13:0] sad_prev;
    logic [6:0] count;
    logic signed [14:0] offset;
  } block_sums_t;

  // BLOCK STATE
  typedef struct packed {
    logic [1:0] stable;
    logic [1:0] class_code;
  } block_state_t;

  // NODE ARRAY ENTRY
  typedef struct packed {
    logic all_background;
    logic no_foreground;
    logic [7:0] sad;                          // SAD to previous per pixel
    logic [6:0] count;                        // saturated at 127
  } node_t;

  // DECISION RECORD
  typedef struct packed {
    logic spare;                              // 39, zero in the base revision
    logic last;                               // 38
    logic header_error;                       // 37
    logic [7:0] sad_prev;                     // 36:29, per pixel
    logic [6:0] count;                        // 28:22
    logic [1:0] summary;                      // 21:20
    logic long_term;                          // 19
    logic short_term;                         // 18
    logic mode_intra;                         // 17
    logic mode_inter_part;                    // 16
    logic mode_inter_2nx2n;                   // 15
    logic mode_merge;                         // 14
    logic mode_skip;                          // 13
    logic split;                              // 12
    logic [5:0] first_block;                  // 11:6, Z order
    logic [1:0] depth;                        // 5:4
    logic [3:0] channel;                      // 3:0
  } record_t;

  localparam logic [1:0] SUMMARY_BACKGROUND = 2'd0;
  localparam logic [1:0] SUMMARY_UNCOVERED = 2'd1;
  localparam logic [1:0] SUMMARY_FOREGROUND = 2'd2;

endpackage
