// Slot control delay line and the group bounds shared by every lane's warp.
module tdr_warp_control
  import tdr_pkg::*;
#(
  parameter int LATENCY = 12,                // ctl_in to ctl_out
  parameter int READ_STAGE = 5               // cycle of the window read after the slot
) (
  input  logic clk,
  input  logic rst,
  input  logic [11:0] width,
  input  logic [7:0] tiles,
  input  logic first_frame,
  input  slot_ctl_t ctl_in,
  input  group_meta_t meta [4],
  output slot_ctl_t ctl_out,
  output logic read_valid,
  output logic [LANES-1:0] left_edge,        // stripe 0, from cycle 2 on; a copy per lane
  output logic [LANES-1:0][8:0] right_bound, // window column
  output logic [LANES-1:0][5:0] top_bound,   // row from r0 - 16
  output logic [LANES-1:0][5:0] bottom_bound,
  output logic [5:0] win_base                // cycle 3
);

  // SLOT DELAY
  slot_ctl_t ctl_pipe [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LATENCY; i++) begin
        ctl_pipe[i] <= '0;
      end
    end else begin
      ctl_pipe[1] <= ctl_in;
      for (int i = 2; i <= LATENCY; i++) begin
        ctl_pipe[i] <= ctl_pipe[i-1];
      end
    end
  end

  assign ctl_out = ctl_pipe[LATENCY];
  assign read_valid = ctl_pipe[READ_STAGE].fwd_valid && !first_frame;

  // GROUP OF THE SLOT
  logic signed [12:0] r0;
  logic first_stripe;
  logic [12:0] stripe_left;                  // 224 * stripe
  logic [5:0] base_1;
  logic [5:0] base_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0 <= '0;
      first_stripe <= 1'b0;
      stripe_left <= '0;
      base_1 <= '0;
      base_2 <= '0;
      win_base <= '0;
    end else begin
      r0 <= meta[ctl_in.fwd_seq].r0;
      first_stripe <= meta[ctl_in.fwd_seq].stripe == '0;
      stripe_left <= {meta[ctl_in.fwd_seq].stripe, 8'd0} - {3'd0, meta[ctl_in.fwd_seq].stripe, 5'd0};
      base_1 <= meta[ctl_in.fwd_seq].win_base;
      base_2 <= base_1;
      win_base <= base_2;
    end
  end

  // FRAME LIMITS
  // Settings hold for the whole frame, so these sums are kept in registers.
  logic [12:0] right_limit;                  // W + 47
  logic [12:0] bottom_limit;                 // H + 15

  always_ff @(posedge clk) begin
    if (rst) begin
      right_limit <= '0;
      bottom_limit <= '0;
    end else begin
      right_limit <= 13'(width) + 13'(WINDOW_LEFT - 1);
      bottom_limit <= {1'b0, tiles, 4'd15};
    end
  end

  // BOUNDS
  // The clamps of the warp are taken relative to the window, whose column 0
  // is frame column 224s - 48 and whose row 0 is frame row r0 - 16. Bounds
  // beyond the reachable range are saturated, which never changes a result.
  // Every lane has its own copy of the bound registers, so that each clamp
  // reads registers placed by its lane.
  logic signed [14:0] right_full;
  logic signed [14:0] top_full;
  logic signed [14:0] bottom_full;

  assign right_full = $signed({2'd0, right_limit}) - $signed({2'd0, stripe_left});
  assign top_full = 15'sd16 - 15'(r0);
  assign bottom_full = $signed({2'd0, bottom_limit}) - 15'(r0);

  always_ff @(posedge clk) begin
    if (rst) begin
      left_edge <= '0;
      right_bound <= '0;
      top_bound <= '0;
      bottom_bound <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        left_edge[l] <= first_stripe;
        if (right_full < 0) begin
          right_bound[l] <= '0;
        end else if (right_full > 15'(WINDOW_COLS - 1)) begin
          right_bound[l] <= 9'(WINDOW_COLS - 1);
        end else begin
          right_bound[l] <= right_full[8:0];
        end
        if (top_full < 0) begin
          top_bound[l] <= '0;
        end else if (top_full > 15'sd63) begin
          top_bound[l] <= 6'd63;
        end else begin
          top_bound[l] <= top_full[5:0];
        end
        if (bottom_full < 0) begin
          bottom_bound[l] <= '0;
        end else if (bottom_full > 15'sd63) begin
          bottom_bound[l] <= 6'd63;
        end else begin
          bottom_bound[l] <= bottom_full[5:0];
        end
      end
    end
  end

endmodule
