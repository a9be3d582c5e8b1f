// Phase A sequencer: group times, slot control, group table and bank reads.
module tdr_seq_a
  import tdr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(GROUP_ROWS),
  localparam int ADDR_BITS = ROW_BITS + 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [4:0] stripes,
  input  logic [7:0] tiles,
  input  logic first_frame,
  input  logic frame_start,
  input  logic [1:0] match_full,
  input  logic [1:0] flow_full,
  input  logic [15:0] win_lines_loaded,
  input  logic [1:0] half_free,
  output logic [1:0] release_bank,
  output logic read,
  output logic read_bank,
  output logic [ADDR_BITS-1:0] read_addr,
  output logic [LANES-1:0][2:0] pick,   // {row, col[1:0]} at each lane's pixel select
  output slot_ctl_t ctl,
  output group_meta_t meta [4],
  output logic [15:0] win_keep_seq,
  output logic lane_enable
);

  // Cycles from the internal slot counter to ctl. Row (l, r) reads beat b at
  // slot 8b + r - 2l + 2L - 2, so every row of a bank has its own phase of 8.
  localparam int LEAD = 2 * LANES + 3;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int GROUP_STEP = GROUP_ROWS;
  localparam int TILE_STEP = 16 - GROUP_ROWS * (GROUPS - 1);
  // At three lanes a group needs 38 of the 48 window lines, so the keep line
  // moves at slot 32 to give the loader time. The group before made its last
  // window read 2L + 8 cycles after its last slot.
  localparam int KEEP_SLOT = (LANES == 3) ? 32 : 128;
  localparam int HOLD_CYCLES = LEAD + 66;

  // NEXT GROUP
  logic next_valid;
  logic [1:0] next_seq;
  logic [4:0] next_stripe;
  logic [7:0] next_tile;
  logic [GROUP_BITS-1:0] next_group;
  logic signed [12:0] next_r0;
  logic [5:0] next_win_base;
  logic [15:0] next_seq_base;
  logic next_half;
  logic next_last_tile;
  logic next_last_stripe;
  logic [2:0] settle;
  logic begin_fwd;
  logic [11:0] lines_per_stripe;
  logic signed [6:0] win_step;
  logic signed [6:0] win_sum;

  assign lines_per_stripe = {tiles, 4'd0};
  assign win_step = (next_group == GROUP_BITS'(GROUPS - 1)) ? 7'(TILE_STEP) : 7'(GROUP_STEP);
  assign win_sum = $signed({1'b0, next_win_base}) + win_step;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      next_valid <= frame_start;
      next_seq <= '0;
      next_stripe <= '0;
      next_tile <= '0;
      next_group <= '0;
      next_r0 <= -13'sd2;
      next_win_base <= 6'd30;
      next_seq_base <= '0;
      next_half <= 1'b0;
    end else if (begin_fwd) begin
      next_seq <= next_seq + 2'd1;
      if (win_sum >= 7'sd48) begin
        next_win_base <= 6'(win_sum - 7'sd48);
      end else if (win_sum < 7'sd0) begin
        next_win_base <= 6'(win_sum + 7'sd48);
      end else begin
        next_win_base <= 6'(win_sum);
      end

      if (next_group == GROUP_BITS'(GROUPS - 1)) begin
        next_group <= '0;
        next_half <= ~next_half;
        if (next_last_tile) begin
          next_tile <= '0;
          next_r0 <= -13'sd2;
          next_seq_base <= next_seq_base + {4'd0, lines_per_stripe};
          next_stripe <= next_stripe + 5'd1;
          if (next_last_stripe) begin
            next_valid <= 1'b0;
          end
        end else begin
          next_tile <= next_tile + 8'd1;
          next_r0 <= next_r0 + 13'(TILE_STEP);
        end
      end else begin
        next_group <= next_group + GROUP_BITS'(1);
        next_r0 <= next_r0 + 13'(GROUP_STEP);
      end
    end
  end

  // WINDOW LINES OF THE NEXT GROUP
  // Registered in three steps, so nothing starts until they have settled.
  logic signed [13:0] bottom_row;
  logic [12:0] bottom_limit;
  logic [15:0] high_line;
  logic [15:0] low_line;
  logic window_ok;

  assign bottom_row = 14'(next_r0) + 14'(GROUP_ROWS + 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_last_tile <= 1'b0;
      next_last_stripe <= 1'b0;
      bottom_limit <= '0;
      high_line <= '0;
      low_line <= '0;
      window_ok <= 1'b0;
    end else begin
      next_last_tile <= next_tile == tiles - 8'd1;
      next_last_stripe <= next_stripe == stripes - 5'd1;
      if (bottom_row > $signed({2'b00, lines_per_stripe}) - 14'sd1) begin
        bottom_limit <= 13'(lines_per_stripe - 12'd1);
      end else begin
        bottom_limit <= 13'(bottom_row);
      end
      high_line <= next_seq_base + 16'(bottom_limit);
      if (next_r0 > 13'sd16) begin
        low_line <= next_seq_base + 16'(next_r0 - 13'sd16);
      end else begin
        low_line <= next_seq_base;
      end
      window_ok <= win_lines_loaded > high_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || begin_fwd) begin
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // GROUP TIMES
  logic running;
  logic [8:0] slot;
  logic cur_fwd;
  logic cur_bwd;
  logic [1:0] cur_fwd_seq;
  logic [1:0] cur_bwd_seq;
  logic [15:0] cur_low_line;
  logic bwd_pending;
  logic [1:0] bwd_seq;
  logic bwd_first;
  logic bwd_half;
  logic [1:0] half_free_q;
  logic [8:0] wait_count;
  logic next_banks_full;
  logic fwd_ready;
  logic band_ok;
  logic slot_end;
  logic begin_bwd;
  logic begin_any;

  assign next_banks_full = match_full[next_seq[0]] & flow_full[next_seq[0]];
  assign fwd_ready = next_valid & (settle == 3'd0) & next_banks_full & (first_frame | window_ok);
  assign band_ok = ~bwd_pending | ~bwd_first | half_free_q[bwd_half];
  assign slot_end = ~running | (slot == 9'd511);
  assign begin_fwd = slot_end & band_ok & fwd_ready;

  // A pending backward part waits one group time for the next forward group
  // before it runs alone, because running it alone costs a whole group time.
  assign begin_bwd = slot_end & band_ok & ~fwd_ready & bwd_pending & (~next_valid | (&wait_count));
  assign begin_any = begin_fwd | begin_bwd;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      running <= 1'b0;
      slot <= '0;
      cur_fwd <= 1'b0;
      cur_bwd <= 1'b0;
      cur_fwd_seq <= '0;
      cur_bwd_seq <= '0;
      cur_low_line <= '0;
      bwd_pending <= 1'b0;
      bwd_seq <= '0;
      bwd_first <= 1'b0;
      bwd_half <= 1'b0;
      wait_count <= '0;
    end else begin
      if (begin_any) begin
        running <= 1'b1;
        slot <= '0;
        cur_fwd <= begin_fwd;
        cur_bwd <= bwd_pending;
        cur_fwd_seq <= next_seq;
        cur_bwd_seq <= bwd_seq;
        cur_low_line <= low_line;
        bwd_pending <= begin_fwd;
        bwd_seq <= next_seq;
        bwd_first <= next_group == '0;
        bwd_half <= next_half;
      end else if (slot_end) begin
        running <= 1'b0;
      end else begin
        slot <= slot + 9'd1;
      end

      if (begin_any) begin
        wait_count <= '0;
      end else if (slot_end && bwd_pending && !(&wait_count)) begin
        wait_count <= wait_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_free_q <= '0;
    end else begin
      half_free_q <= half_free;
    end
  end

  // The bank is free once its last beat read has been issued.
  assign release_bank[0] = running & cur_fwd & (slot == 9'd511) & ~cur_fwd_seq[0];
  assign release_bank[1] = running & cur_fwd & (slot == 9'd511) & cur_fwd_seq[0];

  // GROUP TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) begin
        meta[e] <= '0;
      end
    end else if (begin_fwd) begin
      meta[next_seq].r0 <= next_r0;
      meta[next_seq].stripe <= next_stripe;
      meta[next_seq].tile <= next_tile;
      meta[next_seq].group <= GROUP_INDEX_BITS'(next_group);
      meta[next_seq].half <= next_half;
      meta[next_seq].last_tile <= next_last_tile & next_last_stripe;
      meta[next_seq].win_base <= next_win_base;
      meta[next_seq].seq_base <= next_seq_base;
    end
  end

  // BANK READS
  // Row 2l + r of the group reads in phase 2L - 2 - 2l + r of every 8 slots.
  logic [2:0] phase;
  logic [ROW_BITS-1:0] phase_row;

  assign phase = slot[2:0];
  assign phase_row = ROW_BITS'(2 * (LANES - 1) - 2 * int'(phase[2:1]) + int'(phase[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= '0;
    end else begin
      read <= running & cur_fwd & (int'(phase) < GROUP_ROWS);
      read_bank <= cur_fwd_seq[0];
      read_addr <= {phase_row, slot[8:3]};
    end
  end

  // SLOT CONTROL
  slot_ctl_t issue;
  slot_ctl_t stage [1:LEAD];

  assign issue.fwd_valid = running & cur_fwd;
  assign issue.bwd_valid = running & cur_bwd;
  assign issue.row = slot[0];
  assign issue.col = slot[8:1];
  assign issue.fwd_seq = cur_fwd_seq;
  assign issue.bwd_seq = cur_bwd_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LEAD; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int k = 2; k <= LEAD; k++) begin
        stage[k] <= stage[k - 1];
      end
    end
  end

  assign ctl = stage[LEAD];

  // Lane l selects its pixel 2l cycles early and delays it by as much.
  for (genvar l = 0; l < LANES; l++) begin : g_pick
    assign pick[l] = {stage[LEAD - 1 - 2 * l].row, stage[LEAD - 1 - 2 * l].col[1:0]};
  end

  // WINDOW KEEP LINE
  // Advanced well after the previous group's last warp read. The next group
  // is included because with other than two lanes the last group of a tile
  // starts below the first group of the next tile.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      win_keep_seq <= '0;
    end else if (running && cur_fwd && slot == 9'(KEEP_SLOT)) begin
      if (next_valid && low_line < cur_low_line) begin
        win_keep_seq <= low_line;
      end else begin
        win_keep_seq <= cur_low_line;
      end
    end
  end

  // LANE CLOCK ENABLE
  // The lanes' clocks run during reset, so that their registers see it.
  logic [6:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
      lane_enable <= 1'b1;
    end else begin
      if (running) begin
        hold <= 7'(HOLD_CYCLES);
      end else if (hold != '0) begin
        hold <= hold - 7'd1;
      end
      lane_enable <= running | (hold != '0);
    end
  end

endmodule
