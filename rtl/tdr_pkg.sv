// Sizes, field layouts and shared types of the disparity refiner.
package tdr_pkg;

  // SIZE
`ifndef TDR_LANES
`define TDR_LANES 2
`endif
  localparam int LANES = `TDR_LANES;
  localparam int GROUP_ROWS = 2 * LANES;
  localparam int TILE_ROWS = 20;
  localparam int TILE_COLS = 256;
  localparam int KEPT_COLS = 224;
  localparam int KEPT_ROWS = 16;
  localparam int MARGIN_COLS = 16;
  localparam int GROUPS = (TILE_ROWS + GROUP_ROWS - 1) / GROUP_ROWS;
  localparam int GROUP_INDEX_BITS = (GROUPS > 8) ? 4 : 3;
  localparam int BEATS_PER_ROW = TILE_COLS / 4;
  localparam int GROUP_BEATS = GROUP_ROWS * BEATS_PER_ROW;
  // Phase B runs two up lanes on strips of 4 columns at every lane count,
  // so that a strip row is one output beat.
  localparam int UP_LANES = 2;
  // Band read select: one registered stage at each bank's pair of halves,
  // chained from bank 0 towards phase B.
  localparam int BAND_BANKS = 4;
  localparam int BAND_READ_LATENCY = BAND_BANKS + 2;

  // PIXEL FIELDS
  localparam int DISP_BITS = 12;
  localparam int CONF_BITS = 7;
  localparam int PIXEL_BITS = DISP_BITS + CONF_BITS;
  localparam int FLOW_X_BITS = 9;
  localparam int FLOW_Y_BITS = 7;
  localparam int LUMA_BITS = 8;
  localparam int GUIDE_BITS = FLOW_X_BITS + FLOW_Y_BITS + LUMA_BITS;
  localparam int TAG_BITS = 22;

  // FILTER ARITHMETIC
  localparam int FILTER_BITS = 21;
  localparam int STORE_BITS = 13;
  localparam int STORE_SHIFT = FILTER_BITS - STORE_BITS;
  localparam int WEIGHT_BITS = 8;
  localparam int ROW_WORD_BITS = 2 * STORE_BITS + LUMA_BITS;
  localparam int BAND_PIXEL_BITS = 2 * FILTER_BITS + WEIGHT_BITS;

  // WARP WINDOW
  localparam int WINDOW_LINES = 48;
  localparam int WINDOW_COLS = 320;
  localparam int WINDOW_LEFT = 48;
  localparam int WINDOW_BANKS = 4;
  localparam int WINDOW_WORDS_PER_BANK = WINDOW_COLS / 2 / WINDOW_BANKS;
  localparam int PREV_BEATS_PER_LINE = WINDOW_COLS / 4;
  localparam int WINDOW_EDGE_BASE = WINDOW_LINES * WINDOW_WORDS_PER_BANK;  // edge words, one a slot

  // COLUMN STATE
  localparam int STATE_WORDS = KEPT_COLS * ROW_WORD_BITS / 64;

  // REGISTER RING
  localparam logic [5:0] RING_NODE = 6'd9;

  // Frame settings, sampled when a frame starts.
  typedef struct packed {
    logic [4:0] stripes;
    logic [7:0] tiles;
    logic [11:0] width;
    logic [7:0] decay;
    logic [11:0] threshold;
    logic first_frame;
  } settings_t;

  // One row group of phase A, kept in a table of four entries.
  typedef struct packed {
    logic signed [12:0] r0;       // frame row of the group's first row
    logic [4:0] stripe;
    logic [7:0] tile;
    logic [GROUP_INDEX_BITS-1:0] group;  // group index within its tile
    logic half;                   // band-buffer half of its tile
    logic last_tile;              // last tile of the frame
    logic [5:0] win_base;         // window slot of line r0 - 16
    logic [15:0] seq_base;        // line sequence number of row 0 of the stripe
  } group_meta_t;

  // Phase A control, issued once a slot and carried down each lane.
  typedef struct packed {
    logic fwd_valid;              // forward pass works on this slot
    logic bwd_valid;              // backward pass of the previous group works on this slot
    logic row;                    // row of the lane's pair
    logic [7:0] col;              // forward column; the backward column is 255 - col
    logic [1:0] fwd_seq;          // meta table entry of the forward group
    logic [1:0] bwd_seq;          // meta table entry of the backward group
  } slot_ctl_t;

  // Fused pixel, the row filter's input.
  typedef struct packed {
    logic [FILTER_BITS-1:0] n;
    logic [FILTER_BITS-1:0] c;
    logic [LUMA_BITS-1:0] luma;
  } fused_t;

endpackage
