// Down pass: one unit per row of the group, fed by the lanes' backward results.
module tdr_down_chain
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  group_meta_t meta [4],
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_row,
  input  logic [LANES-1:0][7:0] lane_col,
  input  logic [LANES-1:0][1:0] lane_seq,
  input  logic [LANES-1:0][FILTER_BITS-1:0] lane_n,
  input  logic [LANES-1:0][FILTER_BITS-1:0] lane_c,
  input  logic [LANES-1:0][LUMA_BITS-1:0] lane_luma,
  output logic state_restart,           // a group's backward pass is at tile column 255
  output logic state_take,              // the next entry is needed in the next cycle
  input  logic [LUMA_BITS-1:0] state_luma,
  input  logic [FILTER_BITS-1:0] state_n,   // four cycles after state_luma
  input  logic [FILTER_BITS-1:0] state_c,
  output logic put_valid,               // last row's result, for the column state
  output logic [7:0] put_index,
  output logic [FILTER_BITS-1:0] put_n,
  output logic [FILTER_BITS-1:0] put_c,
  output logic [LUMA_BITS-1:0] put_luma,
  output logic col_valid,               // a kept column enters unit 0
  output logic [7:0] col_slot,          // its slot column, 16 to 239
  output logic [1:0] col_seq,
  output logic [GROUP_ROWS-1:0][BAND_PIXEL_BITS-1:0] pixel  // unit k: 2k + 6 cycles after col_valid
);

  localparam int CHAIN_LATENCY = 2 * (GROUP_ROWS - 1) + 6;

  // COLUMN ENTRY
  // Row 0 of lane 0 leads; every lane runs in step and row 1 follows a cycle later.
  logic head;
  logic kept;

  assign head = lane_valid[0] && !lane_row[0];
  assign kept = (lane_col[0] >= 8'd16) && (lane_col[0] <= 8'd239);
  assign state_restart = head && (lane_col[0] == 8'd0);
  assign state_take = head && kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_slot <= '0;
      col_seq <= '0;
    end else begin
      col_valid <= state_take;
      col_slot <= lane_col[0];
      col_seq <= lane_seq[0];
    end
  end

  // Tile row 0 is unit 0 of group 0; its zero weight makes y = x, so the
  // column state it receives is not used.
  logic top_row;

  assign top_row = (meta[col_seq].group == '0);

  // UNITS
  logic [GROUP_ROWS-1:0] unit_valid;
  logic [GROUP_ROWS-1:0][LUMA_BITS-1:0] unit_luma_next;
  logic [GROUP_ROWS-1:0] unit_y_valid;
  logic [GROUP_ROWS-1:0][FILTER_BITS-1:0] unit_y_n;
  logic [GROUP_ROWS-1:0][FILTER_BITS-1:0] unit_y_c;
  logic [GROUP_ROWS-1:0][WEIGHT_BITS-1:0] unit_y_weight;
  logic [GROUP_ROWS-1:0][LUMA_BITS-1:0] unit_y_luma;

  for (genvar k = 0; k < GROUP_ROWS; k++) begin : g_unit
    localparam int LANE = k / 2;
    logic [FILTER_BITS-1:0] x_n;
    logic [FILTER_BITS-1:0] x_c;
    logic [LUMA_BITS-1:0] luma;

    // Row k arrives k%2 cycles after its lane's first row and is used 2k + 1 cycles after that.
    tdr_align_delay #(
      .WIDTH (2 * FILTER_BITS + LUMA_BITS),
      .DEPTH (2 * k + 1 - k % 2)
    ) u_data_delay (
      .clk (clk),
      .rst (rst),
      .d   ({lane_n[LANE], lane_c[LANE], lane_luma[LANE]}),
      .q   ({x_n, x_c, luma})
    );

    tdr_align_delay #(
      .WIDTH (1),
      .DEPTH (2 * k)
    ) u_valid_delay (
      .clk (clk),
      .rst (rst),
      .d   (col_valid),
      .q   (unit_valid[k])
    );

    tdr_down_unit u_unit (
      .clk        (clk),
      .rst        (rst),
      .valid      (unit_valid[k]),
      .first      ((k == 0) && top_row),
      .x_n        (x_n),
      .x_c        (x_c),
      .luma       (luma),
      .luma_above ((k == 0) ? state_luma : unit_luma_next[(k + GROUP_ROWS - 1) % GROUP_ROWS]),
      .p_n        ((k == 0) ? state_n : unit_y_n[(k + GROUP_ROWS - 1) % GROUP_ROWS]),
      .p_c        ((k == 0) ? state_c : unit_y_c[(k + GROUP_ROWS - 1) % GROUP_ROWS]),
      .luma_next  (unit_luma_next[k]),
      .y_valid    (unit_y_valid[k]),
      .y_n        (unit_y_n[k]),
      .y_c        (unit_y_c[k]),
      .y_weight   (unit_y_weight[k]),
      .y_luma     (unit_y_luma[k])
    );

    assign pixel[k] = {unit_y_weight[k], unit_y_c[k], unit_y_n[k]};
  end

  // COLUMN STATE WRITE-BACK
  logic [7:0] put_slot;

  tdr_align_delay #(
    .WIDTH (8),
    .DEPTH (CHAIN_LATENCY)
  ) u_put_delay (
    .clk (clk),
    .rst (rst),
    .d   (col_slot),
    .q   (put_slot)
  );

  assign put_valid = unit_y_valid[GROUP_ROWS-1];
  assign put_index = put_slot - 8'd16;
  assign put_n = unit_y_n[GROUP_ROWS-1];
  assign put_c = unit_y_c[GROUP_ROWS-1];
  assign put_luma = unit_y_luma[GROUP_ROWS-1];

endmodule
