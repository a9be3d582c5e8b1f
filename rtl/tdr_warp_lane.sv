// Warp of one lane: flow rounding, clamps, window address and pixel select.
module tdr_warp_lane
  import tdr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,                          // lane clock
  input  logic rst,
  input  logic first_frame,
  input  logic [7:0] col,                    // cycle 0, with the slot
  input  logic row,
  input  logic [PIXEL_BITS-1:0] match_px,
  input  logic [GUIDE_BITS-1:0] guide_px,
  input  logic left_edge,                    // cycle 2
  input  logic [8:0] right_bound,
  input  logic [5:0] top_bound,
  input  logic [5:0] bottom_bound,
  input  logic [5:0] win_base,               // cycle 3
  output logic [10:0] read_addr,             // cycle 5
  output logic [1:0] read_bank,
  output logic read_reuse,
  input  logic read_valid,
  input  logic [WINDOW_BANKS-1:0][38:0] bank_rdata,  // cycle 8
  output logic [PIXEL_BITS-1:0] prev_px,     // cycle 9
  output logic [PIXEL_BITS-1:0] match_out,
  output logic [LUMA_BITS-1:0] luma_out
);

  localparam int MATCH_DELAY = 9;

  // ROUNDED STEP
  // Half away from zero is (f + 2) >> 2 for f >= 0 and (f + 1) >> 2 for
  // f < 0, both arithmetic shifts. It is taken straight from the guide pixel,
  // so that only the column add is left behind the lane's long input wires.
  logic [FLOW_X_BITS-1:0] flow_x;
  logic [FLOW_Y_BITS-1:0] flow_y;
  logic [7:0] col_1;
  logic row_1;
  logic [7:0] step_x_1;
  logic [5:0] step_y_1;

  assign flow_x = guide_px[FLOW_X_BITS-1:0];
  assign flow_y = guide_px[FLOW_X_BITS+FLOW_Y_BITS-1:FLOW_X_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      col_1 <= '0;
      row_1 <= 1'b0;
      step_x_1 <= '0;
      step_y_1 <= '0;
    end else begin
      col_1 <= col;
      row_1 <= row;
      step_x_1 <= 8'($signed({flow_x[FLOW_X_BITS-1], flow_x} + (flow_x[FLOW_X_BITS-1] ? 10'd1 : 10'd2)) >>> 2);
      step_y_1 <= 6'($signed({flow_y[FLOW_Y_BITS-1], flow_y} + (flow_y[FLOW_Y_BITS-1] ? 8'd1 : 8'd2)) >>> 2);
    end
  end

  // POSITION
  logic signed [9:0] column_2;               // window column before clamping
  logic [5:0] line_2;                        // row relative to r0 - 16
  logic row_2;
  logic row_start_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_2 <= '0;
      line_2 <= '0;
      row_2 <= 1'b0;
      row_start_2 <= 1'b0;
      col_2 <= '0;
    end else begin
      row_2 <= row_1;
      row_start_2 <= col_1 == 8'd0;
      col_2 <= col_1[1:0];
      column_2 <= $signed({2'd0, col_1}) + 10'(WINDOW_LEFT - MARGIN_COLS) + $signed({{2{step_x_1[7]}}, step_x_1});
      line_2 <= 6'(2 * LANE + 16) + 6'(row_1) + step_y_1;
    end
  end

  // CLAMPS
  // clamp(v, lo, hi) is min(max(v, lo), hi). Both comparisons are made on v
  // side by side, and lo > hi gives hi as the nested form does.
  logic signed [9:0] left_x;
  logic signed [9:0] right_x;
  logic [8:0] column_3;
  logic [5:0] line_3;
  logic row_3;
  logic row_start_3;
  logic left_clamped_3;
  logic right_clamped_3;
  logic [1:0] col_2;
  logic [1:0] col_3;

  assign left_x = left_edge ? 10'(WINDOW_LEFT) : 10'sd0;
  assign right_x = $signed({1'b0, right_bound});

  always_ff @(posedge clk) begin
    if (rst) begin
      column_3 <= '0;
      line_3 <= '0;
      row_3 <= 1'b0;
      row_start_3 <= 1'b0;
      left_clamped_3 <= 1'b0;
      right_clamped_3 <= 1'b0;
      col_3 <= '0;
    end else begin
      row_3 <= row_2;
      row_start_3 <= row_start_2;
      col_3 <= col_2;
      left_clamped_3 <= 1'b0;
      right_clamped_3 <= 1'b0;
      if (column_2 > right_x || left_x > right_x) begin
        column_3 <= right_bound;
        right_clamped_3 <= 1'b1;
      end else if (column_2 < left_x) begin
        column_3 <= left_x[8:0];
        left_clamped_3 <= 1'b1;
      end else begin
        column_3 <= column_2[8:0];
      end
      if (line_2 > bottom_bound || top_bound > bottom_bound) begin
        line_3 <= bottom_bound;
      end else if (line_2 < top_bound) begin
        line_3 <= top_bound;
      end else begin
        line_3 <= line_2;
      end
    end
  end

  // WINDOW SLOT
  logic [6:0] slot_sum;
  logic [5:0] slot_4;
  logic [8:0] column_4;
  logic row_4;
  logic row_start_4;
  logic left_clamped_4;
  logic right_clamped_4;
  logic [1:0] col_4;

  assign slot_sum = 7'(win_base) + 7'(line_3);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_4 <= '0;
      column_4 <= '0;
      row_4 <= 1'b0;
      row_start_4 <= 1'b0;
      left_clamped_4 <= 1'b0;
      right_clamped_4 <= 1'b0;
      col_4 <= '0;
    end else begin
      slot_4 <= slot_sum >= 7'(WINDOW_LINES) ? 6'(slot_sum - 7'(WINDOW_LINES)) : slot_sum[5:0];
      column_4 <= column_3;
      row_4 <= row_3;
      row_start_4 <= row_start_3;
      left_clamped_4 <= left_clamped_3;
      right_clamped_4 <= right_clamped_3;
      col_4 <= col_3;
    end
  end

  // WORD REUSE
  // A read that repeats the row's last fetched word takes the kept copy and
  // leaves the macro to the loader. A kept word stays valid through the row,
  // because the loader never writes a line that the current group reads;
  // each row's first column fetches anew. Reads clamped to an edge column
  // neither use nor renew the kept word.
  logic clamped_4;
  logic clamped_5;
  logic [1:0] kept_valid;
  logic [5:0] kept_slot [2];
  logic [7:0] kept_word_column [2];
  logic [5:0] slot_5;
  logic [7:0] word_column_5;
  logic row_5;
  logic row_start_5;

  assign clamped_4 = left_clamped_4 || right_clamped_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_reuse <= 1'b0;
      clamped_5 <= 1'b0;
      slot_5 <= '0;
      word_column_5 <= '0;
      row_5 <= 1'b0;
      row_start_5 <= 1'b0;
    end else begin
      read_reuse <= !row_start_4 && !clamped_4 && kept_valid[row_4] && slot_4 == kept_slot[row_4]
                    && column_4[8:1] == kept_word_column[row_4];
      clamped_5 <= clamped_4;
      slot_5 <= slot_4;
      word_column_5 <= column_4[8:1];
      row_5 <= row_4;
      row_start_5 <= row_start_4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid <= '0;
      kept_slot <= '{default: '0};
      kept_word_column <= '{default: '0};
    end else if (read_valid && !read_reuse && !clamped_5) begin
      kept_valid[row_5] <= 1'b1;
      kept_slot[row_5] <= slot_5;
      kept_word_column[row_5] <= word_column_5;
    end else if (row_start_5) begin
      kept_valid[row_5] <= 1'b0;
    end
  end

  // ADDRESS
  // Word column m = column / 2 sits in bank m mod 4 at slot * 40 + m / 4.
  // Every bank holds each slot's edge word, so a clamped read takes the bank
  // of its tile column mod 4, and the four banks share the clamped reads
  // whatever lines they name.
  logic half_5;
  logic [1:0] bank_6;
  logic half_6;
  logic [1:0] bank_7;
  logic half_7;
  logic [1:0] bank_8;
  logic half_8;
  logic fetch_6;
  logic reuse_6;
  logic row_6;
  logic fetch_7;
  logic reuse_7;
  logic row_7;
  logic fetch_8;
  logic reuse_8;
  logic row_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= '0;
      read_bank <= '0;
      half_5 <= 1'b0;
      bank_6 <= '0;
      half_6 <= 1'b0;
      bank_7 <= '0;
      half_7 <= 1'b0;
      bank_8 <= '0;
      half_8 <= 1'b0;
      fetch_6 <= 1'b0;
      reuse_6 <= 1'b0;
      row_6 <= 1'b0;
      fetch_7 <= 1'b0;
      reuse_7 <= 1'b0;
      row_7 <= 1'b0;
      fetch_8 <= 1'b0;
      reuse_8 <= 1'b0;
      row_8 <= 1'b0;
    end else begin
      if (clamped_4) begin
        read_addr <= 11'(WINDOW_EDGE_BASE) + 11'(slot_4);
        read_bank <= col_4;
        half_5 <= right_clamped_4;
      end else begin
        read_addr <= {slot_4, 5'd0} + {2'd0, slot_4, 3'd0} + 11'(column_4[8:3]);
        read_bank <= column_4[2:1];
        half_5 <= column_4[0];
      end
      bank_6 <= read_bank;
      half_6 <= half_5;
      bank_7 <= bank_6;
      half_7 <= half_6;
      bank_8 <= bank_7;
      half_8 <= half_7;
      fetch_6 <= read_valid && !read_reuse && !clamped_5;
      reuse_6 <= read_reuse;
      row_6 <= row_5;
      fetch_7 <= fetch_6;
      reuse_7 <= reuse_6;
      row_7 <= row_6;
      fetch_8 <= fetch_7;
      reuse_8 <= reuse_7;
      row_8 <= row_7;
    end
  end

  // PIXEL SELECT
  logic [37:0] fetched_8;
  logic [37:0] kept_word [2];
  logic [37:0] word_8;

  assign fetched_8 = bank_rdata[bank_8][37:0];
  assign word_8 = reuse_8 ? kept_word[row_8] : fetched_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_word <= '{default: '0};
    end else if (fetch_8) begin
      kept_word[row_8] <= fetched_8;
    end
  end

  // The first-frame flag comes from the frame control at the far end of the
  // block, so the select reads a local copy. It changes only when a frame
  // starts, many cycles before the frame's first pixel reaches this stage.
  logic first_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_frame_q <= 1'b0;
    end else begin
      first_frame_q <= first_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_px <= '0;
    end else if (first_frame_q) begin
      prev_px <= '0;
    end else begin
      prev_px <= half_8 ? word_8[37:19] : word_8[18:0];
    end
  end

  // NEW PIXEL DELAY
  logic [PIXEL_BITS-1:0] match_pipe [1:MATCH_DELAY];
  logic [LUMA_BITS-1:0] luma_pipe [1:MATCH_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= MATCH_DELAY; i++) begin
        match_pipe[i] <= '0;
        luma_pipe[i] <= '0;
      end
    end else begin
      match_pipe[1] <= match_px;
      luma_pipe[1] <= guide_px[GUIDE_BITS-1:GUIDE_BITS-LUMA_BITS];
      for (int i = 2; i <= MATCH_DELAY; i++) begin
        match_pipe[i] <= match_pipe[i-1];
        luma_pipe[i] <= luma_pipe[i-1];
      end
    end
  end

  assign match_out = match_pipe[MATCH_DELAY];
  assign luma_out = luma_pipe[MATCH_DELAY];

endmodule
