// Temporal disparity refiner, top level.
module havelock_tdr
  import tdr_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic match_valid,
  output logic match_ready,
  input  logic match_sof,
  input  logic [75:0] match_data,

  input  logic flow_valid,
  output logic flow_ready,
  input  logic flow_sof,
  input  logic [95:0] flow_data,

  input  logic prev_valid,
  output logic prev_ready,
  input  logic prev_sof,
  input  logic [75:0] prev_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [75:0] out_data,
  output logic [21:0] out_tag,

  input  logic [7:0] ring_in,
  output logic [7:0] ring_out
);

  // RESETS
  logic core_rst_n_sync;
  logic core_rst_n_east;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;
  logic ring_rst_async;

  tdr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // The east handshake gates have a synchronizer of their own, placed beside
  // them, because their release is a one-cycle path into the ports' output
  // budget and the reset pin is on the south edge. It can release one cycle
  // apart from the main one, while every ready is still low.
  tdr_reset_sync u_core_reset_east (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_east)
  );

  tdr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // The ring reset reaches the ring slave and the core's view of it through
  // one register, as the core reset does below, so that the raw pin, through
  // the synchronizer's test-mode select, reaches no register but that one.
  // The ring output alone is idled by the synchronizer's output itself,
  // which falls with ring_rst_n.
  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n_sync;
  end

  assign ring_rst_async = ~ring_rst_n_sync;

  // The core reset reaches the datapath through one register for each unit,
  // behind a single register that the synchronizer drives besides the port
  // gates. The path from core_rst_n through the synchronizer's test-mode
  // select has one cycle, and the unit registers are placed out by their
  // units, so it ends at that single register instead.
  logic unit_rst;
  logic front_rst;
  logic warp_rst;
  logic filter_rst;
  logic phase_b_rst;

  always_ff @(posedge core_clk) begin
    unit_rst <= ~core_rst_n_sync;
    core_rst <= unit_rst;
    front_rst <= unit_rst;
    warp_rst <= unit_rst;
    filter_rst <= unit_rst;
    phase_b_rst <= unit_rst;
  end

  // Scan chains are stitched after placement; the RTL leaves the outputs low.
  assign scan_out = '0;

  // CONTROL AND REGISTERS
  settings_t live_settings;
  logic start;
  logic frame_active;
  logic frame_start;
  logic frame_done;
  logic phase_b_done;
  logic [15:0] input_dropped;
  logic [15:0] prev_dropped;
  logic mon_enable;
  logic mon_stress;
  logic [2:0] mon_osc_sel;
  logic mon_count_en;
  logic [15:0] mon_count;
  logic mon_count_valid;

  tdr_control u_control (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_async  (ring_rst_async),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .live_settings   (live_settings),
    .start           (start),
    .frame_active    (frame_active),
    .frame_done      (frame_done),
    .input_dropped   (input_dropped),
    .prev_dropped    (prev_dropped),
    .mon_enable      (mon_enable),
    .mon_stress      (mon_stress),
    .mon_osc_sel     (mon_osc_sel),
    .mon_count_en    (mon_count_en),
    .mon_count       (mon_count),
    .mon_count_valid (mon_count_valid)
  );

  aging_monitor u_monitor (
    .clk         (core_clk),
    .enable      (mon_enable),
    .stress      (mon_stress),
    .osc_sel     (mon_osc_sel),
    .count_en    (mon_count_en),
    .count       (mon_count),
    .count_valid (mon_count_valid)
  );

  // LANE CLOCKS
  logic lane_enable;
  logic [LANES-1:0] lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    tdr_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (lane_enable),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );
  end

  // PHASE A FRONT
  settings_t settings;
  logic match_ready_q;
  logic flow_ready_q;
  logic prev_ready_q;
  logic out_valid_q;
  logic [15:0] win_lines_loaded;
  logic [15:0] win_keep_seq;
  logic [1:0] half_free;
  logic [1:0] half_busy;
  slot_ctl_t front_ctl;
  logic [LANES-1:0][PIXEL_BITS-1:0] match_px;
  logic [LANES-1:0][GUIDE_BITS-1:0] guide_px;
  group_meta_t meta [4];

  tdr_front u_front (
    .clk              (core_clk),
    .rst              (front_rst),
    .scan_en          (scan_en),
    .live_settings    (live_settings),
    .start            (start),
    .match_valid      (match_valid),
    .match_sof        (match_sof),
    .match_data       (match_data),
    .match_ready_q    (match_ready_q),
    .flow_valid       (flow_valid),
    .flow_sof         (flow_sof),
    .flow_data        (flow_data),
    .flow_ready_q     (flow_ready_q),
    .settings         (settings),
    .frame_active     (frame_active),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .input_dropped    (input_dropped),
    .win_lines_loaded (win_lines_loaded),
    .win_keep_seq     (win_keep_seq),
    .half_free        (half_free),
    .lane_enable      (lane_enable),
    .ctl              (front_ctl),
    .match_px         (match_px),
    .guide_px         (guide_px),
    .meta             (meta)
  );

  // WARP AND FUSION
  slot_ctl_t warp_ctl;
  fused_t [LANES-1:0] fused;

  tdr_warp u_warp (
    .clk              (core_clk),
    .rst              (warp_rst),
    .scan_en          (scan_en),
    .lane_clk         (lane_clk),
    .settings         (settings),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .prev_valid       (prev_valid),
    .prev_sof         (prev_sof),
    .prev_data        (prev_data),
    .prev_ready_q     (prev_ready_q),
    .prev_dropped     (prev_dropped),
    .win_lines_loaded (win_lines_loaded),
    .win_keep_seq     (win_keep_seq),
    .ctl_in           (front_ctl),
    .match_px         (match_px),
    .guide_px         (guide_px),
    .meta             (meta),
    .ctl_out          (warp_ctl),
    .fused            (fused)
  );

  // ROW FILTER, DOWN PASS AND BAND BUFFERS
  logic b_ce;
  logic b_half;
  logic [1:0] b_bank;
  logic [7:0] b_addr;
  logic [255:0] b_rdata;
  logic tile_done;
  group_meta_t tile_meta;

  tdr_filter u_filter (
    .clk         (core_clk),
    .rst         (filter_rst),
    .scan_en     (scan_en),
    .lane_clk    (lane_clk),
    .ctl_in      (warp_ctl),
    .fused       (fused),
    .meta        (meta),
    .b_ce        (b_ce),
    .b_half      (b_half),
    .b_bank      (b_bank),
    .b_addr      (b_addr),
    .b_rdata     (b_rdata),
    .b_half_busy (half_busy),
    .tile_done   (tile_done),
    .tile_meta   (tile_meta)
  );

  // PHASE B
  tdr_phase_b u_phase_b (
    .clk         (core_clk),
    .rst         (phase_b_rst),
    .settings    (settings),
    .tile_done   (tile_done),
    .tile_meta   (tile_meta),
    .half_free   (half_free),
    .half_busy   (half_busy),
    .b_ce        (b_ce),
    .b_half      (b_half),
    .b_bank      (b_bank),
    .b_addr      (b_addr),
    .b_rdata     (b_rdata),
    .out_valid_q (out_valid_q),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .frame_done  (phase_b_done)
  );

  // Phase B sits at the east end and the frame control at the west, so the
  // end of a frame is registered once more on its way across.
  always_ff @(posedge core_clk) begin
    if (front_rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= phase_b_done;
    end
  end

  // PORT HANDSHAKES
  // The synchronizer output falls as soon as core_rst_n does, so these gates
  // stop every transfer from the first edge after a core reset is asserted.
  assign match_ready = match_ready_q & core_rst_n_sync;
  assign flow_ready = flow_ready_q & core_rst_n_sync;
  assign prev_ready = prev_ready_q & core_rst_n_east;
  assign out_valid = out_valid_q & core_rst_n_east;

endmodule
