// Previous-frame input, warp window memories, warp reads and fusion.
module tdr_warp
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [LANES-1:0] lane_clk,
  input  settings_t settings,
  input  logic frame_start,
  input  logic frame_active,
  input  logic prev_valid,
  input  logic prev_sof,
  input  logic [75:0] prev_data,
  output logic prev_ready_q,
  output logic [15:0] prev_dropped,
  output logic [15:0] win_lines_loaded,
  input  logic [15:0] win_keep_seq,
  input  slot_ctl_t ctl_in,
  input  logic [LANES-1:0][PIXEL_BITS-1:0] match_px,
  input  logic [LANES-1:0][GUIDE_BITS-1:0] guide_px,
  input  group_meta_t meta [4],
  output slot_ctl_t ctl_out,
  output fused_t [LANES-1:0] fused
);

  // Both are set by the stages of tdr_warp_lane and tdr_fusion.
  localparam int LATENCY = 13;
  localparam int READ_STAGE = 5;

  // PREVIOUS-FRAME INPUT
  logic beat_valid;
  logic [75:0] beat_data;
  logic beat_take;

  tdr_prev_input u_prev_input (
    .clk          (clk),
    .rst          (rst),
    .stripes      (settings.stripes),
    .tiles        (settings.tiles),
    .first_frame  (settings.first_frame),
    .frame_start  (frame_start),
    .frame_active (frame_active),
    .prev_valid   (prev_valid),
    .prev_sof     (prev_sof),
    .prev_data    (prev_data),
    .prev_ready_q (prev_ready_q),
    .prev_dropped (prev_dropped),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take)
  );

  // WINDOW LOADER
  logic [LANES-1:0][WINDOW_BANKS-1:0] queue_full;
  logic [LANES-1:0][WINDOW_BANKS-1:0] marker_written;
  logic [WINDOW_BANKS-1:0] push;
  logic [10:0] push_addr;
  logic [37:0] push_low;
  logic [37:0] push_high;
  logic push_marker;

  tdr_window_loader u_loader (
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .width            (settings.width),
    .tiles            (settings.tiles),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_take        (beat_take),
    .win_keep_seq     (win_keep_seq),
    .queue_full       (queue_full),
    .marker_written   (marker_written),
    .push             (push),
    .push_addr        (push_addr),
    .push_low         (push_low),
    .push_high        (push_high),
    .push_marker      (push_marker),
    .win_lines_loaded (win_lines_loaded)
  );

  // SLOT CONTROL
  logic read_valid;
  logic [LANES-1:0] left_edge;
  logic [LANES-1:0][8:0] right_bound;
  logic [LANES-1:0][5:0] top_bound;
  logic [LANES-1:0][5:0] bottom_bound;
  logic [5:0] win_base;

  tdr_warp_control #(
    .LATENCY    (LATENCY),
    .READ_STAGE (READ_STAGE)
  ) u_control (
    .clk          (clk),
    .rst          (rst),
    .width        (settings.width),
    .tiles        (settings.tiles),
    .first_frame  (settings.first_frame),
    .ctl_in       (ctl_in),
    .meta         (meta),
    .ctl_out      (ctl_out),
    .read_valid   (read_valid),
    .left_edge    (left_edge),
    .right_bound  (right_bound),
    .top_bound    (top_bound),
    .bottom_bound (bottom_bound),
    .win_base     (win_base)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [10:0] read_addr;
    logic [1:0] read_bank;
    logic read_reuse;
    logic [WINDOW_BANKS-1:0][38:0] bank_rdata;
    logic [PIXEL_BITS-1:0] prev_px;
    logic [PIXEL_BITS-1:0] match_delayed;
    logic [LUMA_BITS-1:0] luma_delayed;

    for (genvar b = 0; b < WINDOW_BANKS; b++) begin : g_bank
      tdr_window_bank u_bank (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .push           (push[b]),
        .push_addr      (push_addr),
        .push_word      (b % 2 == 0 ? push_low : push_high),
        .push_marker    (push_marker),
        .queue_full     (queue_full[l][b]),
        .marker_written (marker_written[l][b]),
        .read           (read_valid && !read_reuse && read_bank == 2'(b)),
        .read_addr      (read_addr),
        .rdata          (bank_rdata[b])
      );
    end

    // Each lane resets from its own copy of rst, a cycle after the unit,
    // because the unit's reset tree ended late in front of the lane's selects.
    logic lane_rst;

    always_ff @(posedge clk) begin
      lane_rst <= rst;
    end

    tdr_warp_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (lane_clk[l]),
      .rst          (lane_rst),
      .first_frame  (settings.first_frame),
      .col          (ctl_in.col),
      .row          (ctl_in.row),
      .match_px     (match_px[l]),
      .guide_px     (guide_px[l]),
      .left_edge    (left_edge[l]),
      .right_bound  (right_bound[l]),
      .top_bound    (top_bound[l]),
      .bottom_bound (bottom_bound[l]),
      .win_base     (win_base),
      .read_addr    (read_addr),
      .read_bank    (read_bank),
      .read_reuse   (read_reuse),
      .read_valid   (read_valid),
      .bank_rdata   (bank_rdata),
      .prev_px      (prev_px),
      .match_out    (match_delayed),
      .luma_out     (luma_delayed)
    );

    tdr_fusion u_fusion (
      .clk       (lane_clk[l]),
      .rst       (lane_rst),
      .decay     (settings.decay),
      .threshold (settings.threshold),
      .prev_px   (prev_px),
      .match_px  (match_delayed),
      .luma      (luma_delayed),
      .fused     (fused[l])
    );
  end

endmodule
