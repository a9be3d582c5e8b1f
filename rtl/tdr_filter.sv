// Row filter, down pass, column state and band buffers of phase A.
module tdr_filter
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_clk,
  input  slot_ctl_t ctl_in,
  input  fused_t [LANES-1:0] fused,
  input  group_meta_t meta [4],
  input  logic b_ce,
  input  logic b_half,
  input  logic [1:0] b_bank,
  input  logic [7:0] b_addr,
  output logic [255:0] b_rdata,
  input  logic [1:0] b_half_busy,
  output logic tile_done,
  output group_meta_t tile_meta
);

  // ROW FILTERS
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_row;
  logic [LANES-1:0][7:0] lane_col;
  logic [LANES-1:0][1:0] lane_seq;
  logic [LANES-1:0][FILTER_BITS-1:0] lane_n;
  logic [LANES-1:0][FILTER_BITS-1:0] lane_c;
  logic [LANES-1:0][LUMA_BITS-1:0] lane_luma;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Each row filter resets from its own copy of rst, a cycle after the
    // unit, because the unit's reset tree ended late in front of the
    // recurrence's load selects.
    logic row_rst;

    always_ff @(posedge clk) begin
      row_rst <= rst;
    end

    tdr_row_filter u_row_filter (
      .clk       (lane_clk[lane]),
      .rst       (row_rst),
      .scan_en   (scan_en),
      .ctl_in    (ctl_in),
      .fused     (fused[lane]),
      .out_valid (lane_valid[lane]),
      .out_row   (lane_row[lane]),
      .out_col   (lane_col[lane]),
      .out_seq   (lane_seq[lane]),
      .out_n     (lane_n[lane]),
      .out_c     (lane_c[lane]),
      .out_luma  (lane_luma[lane])
    );
  end

  // DOWN CHAIN
  logic state_restart;
  logic state_take;
  logic [LUMA_BITS-1:0] state_luma;
  logic [FILTER_BITS-1:0] state_n;
  logic [FILTER_BITS-1:0] state_c;
  logic put_valid;
  logic [7:0] put_index;
  logic [FILTER_BITS-1:0] put_n;
  logic [FILTER_BITS-1:0] put_c;
  logic [LUMA_BITS-1:0] put_luma;
  logic col_valid;
  logic [7:0] col_slot;
  logic [1:0] col_seq;
  logic [GROUP_ROWS-1:0][BAND_PIXEL_BITS-1:0] pixel;

  tdr_down_chain u_down_chain (
    .clk           (clk),
    .rst           (rst),
    .meta          (meta),
    .lane_valid    (lane_valid),
    .lane_row      (lane_row),
    .lane_col      (lane_col),
    .lane_seq      (lane_seq),
    .lane_n        (lane_n),
    .lane_c        (lane_c),
    .lane_luma     (lane_luma),
    .state_restart (state_restart),
    .state_take    (state_take),
    .state_luma    (state_luma),
    .state_n       (state_n),
    .state_c       (state_c),
    .put_valid     (put_valid),
    .put_index     (put_index),
    .put_n         (put_n),
    .put_c         (put_c),
    .put_luma      (put_luma),
    .col_valid     (col_valid),
    .col_slot      (col_slot),
    .col_seq       (col_seq),
    .pixel         (pixel)
  );

  // COLUMN STATE
  tdr_column_state u_column_state (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .restart   (state_restart),
    .take      (state_take),
    .luma      (state_luma),
    .p_n       (state_n),
    .p_c       (state_c),
    .put_valid (put_valid),
    .put_index (put_index),
    .put_n     (put_n),
    .put_c     (put_c),
    .put_luma  (put_luma)
  );

  // BAND WRITE
  logic a_half;
  logic [1:0][3:0] a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [3:0] a_load;
  logic [3:0][4:0] a_keep;
  logic [3:0][255:0] a_fresh;

  tdr_band_writer u_band_writer (
    .clk       (clk),
    .rst       (rst),
    .meta      (meta),
    .col_valid (col_valid),
    .col_slot  (col_slot),
    .col_seq   (col_seq),
    .pixel     (pixel),
    .half      (a_half),
    .ce        (a_ce),
    .we        (a_we),
    .addr      (a_addr),
    .load      (a_load),
    .keep      (a_keep),
    .fresh_word(a_fresh),
    .tile_done (tile_done),
    .tile_meta (tile_meta)
  );

  tdr_band_buffers u_band_buffers (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .a_half      (a_half),
    .a_ce        (a_ce),
    .a_we        (a_we),
    .a_addr      (a_addr),
    .a_load      (a_load),
    .a_keep      (a_keep),
    .a_fresh     (a_fresh),
    .b_ce        (b_ce),
    .b_half      (b_half),
    .b_bank      (b_bank),
    .b_addr      (b_addr),
    .b_rdata     (b_rdata),
    .b_half_busy (b_half_busy)
  );

endmodule
