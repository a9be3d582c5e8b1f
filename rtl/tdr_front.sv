// Frame control, match and flow inputs, input reorder and phase A sequencer.
module tdr_front
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  settings_t live_settings,
  input  logic start,
  input  logic match_valid,
  input  logic match_sof,
  input  logic [75:0] match_data,
  output logic match_ready_q,
  input  logic flow_valid,
  input  logic flow_sof,
  input  logic [95:0] flow_data,
  output logic flow_ready_q,
  output settings_t settings,
  output logic frame_active,
  output logic frame_start,
  input  logic frame_done,
  output logic [15:0] input_dropped,
  input  logic [15:0] win_lines_loaded,
  output logic [15:0] win_keep_seq,
  input  logic [1:0] half_free,
  output logic lane_enable,
  output slot_ctl_t ctl,
  output logic [LANES-1:0][18:0] match_px,
  output logic [LANES-1:0][23:0] guide_px,
  output group_meta_t meta [4]
);

  localparam int ADDR_BITS = $clog2(GROUP_ROWS) + 6;

  // FRAME CONTROL
  logic frame_begin;
  logic match_drop;
  logic flow_drop;

  tdr_frame_ctl u_frame_ctl (
    .clk           (clk),
    .rst           (rst),
    .live_settings (live_settings),
    .frame_begin   (frame_begin),
    .frame_done    (frame_done),
    .match_drop    (match_drop),
    .flow_drop     (flow_drop),
    .settings      (settings),
    .frame_active  (frame_active),
    .frame_start   (frame_start),
    .input_dropped (input_dropped)
  );

  // INPUTS
  logic [1:0] release_bank;
  logic [1:0] match_full;
  logic [1:0] flow_full;
  logic match_write;
  logic match_write_bank;
  logic [ADDR_BITS-1:0] match_write_addr;
  logic [75:0] match_write_data;
  logic flow_write;
  logic flow_write_bank;
  logic [ADDR_BITS-1:0] flow_write_addr;
  logic [95:0] flow_write_data;
  logic match_hold;
  logic flow_hold;

  // Match opens a frame with its sof beat, and flow then waits for its own sof.
  tdr_stream_in #(
    .WIDTH (76)
  ) u_match_in (
    .clk          (clk),
    .rst          (rst),
    .stripes      (settings.stripes),
    .tiles        (settings.tiles),
    .open         (start & ~match_hold),
    .clear        (frame_done),
    .valid        (match_valid),
    .sof          (match_sof),
    .data         (match_data),
    .ready_q      (match_ready_q),
    .take_sof     (frame_begin),
    .drop         (match_drop),
    .release_bank (release_bank),
    .full         (match_full),
    .write        (match_write),
    .write_bank   (match_write_bank),
    .write_addr   (match_write_addr),
    .write_data   (match_write_data)
  );

  tdr_stream_in #(
    .WIDTH (96)
  ) u_flow_in (
    .clk          (clk),
    .rst          (rst),
    .stripes      (settings.stripes),
    .tiles        (settings.tiles),
    .open         (start & frame_active & ~flow_hold),
    .clear        (~frame_active),
    .valid        (flow_valid),
    .sof          (flow_sof),
    .data         (flow_data),
    .ready_q      (flow_ready_q),
    .take_sof     (),
    .drop         (flow_drop),
    .release_bank (release_bank),
    .full         (flow_full),
    .write        (flow_write),
    .write_bank   (flow_write_bank),
    .write_addr   (flow_write_addr),
    .write_data   (flow_write_data)
  );

  // SEQUENCER
  // The sequencer resets from a local copy of rst, a cycle after the rest of
  // the front, because its clear with frame_start reaches most of its
  // registers and the unit's reset tree ended late in front of it.
  logic read;
  logic read_bank;
  logic [ADDR_BITS-1:0] read_addr;
  logic [LANES-1:0][2:0] pick;
  logic seq_rst;

  always_ff @(posedge clk) begin
    seq_rst <= rst;
  end

  tdr_seq_a u_seq (
    .clk              (clk),
    .rst              (seq_rst),
    .stripes          (settings.stripes),
    .tiles            (settings.tiles),
    .first_frame      (settings.first_frame),
    .frame_start      (frame_start),
    .match_full       (match_full),
    .flow_full        (flow_full),
    .win_lines_loaded (win_lines_loaded),
    .half_free        (half_free),
    .release_bank     (release_bank),
    .read             (read),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .pick             (pick),
    .ctl              (ctl),
    .meta             (meta),
    .win_keep_seq     (win_keep_seq),
    .lane_enable      (lane_enable)
  );

  // REORDER BANKS
  tdr_reorder u_reorder (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .match_write      (match_write),
    .match_write_bank (match_write_bank),
    .match_write_addr (match_write_addr),
    .match_write_data (match_write_data),
    .flow_write       (flow_write),
    .flow_write_bank  (flow_write_bank),
    .flow_write_addr  (flow_write_addr),
    .flow_write_data  (flow_write_data),
    .match_hold       (match_hold),
    .flow_hold        (flow_hold),
    .read             (read),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .pick             (pick),
    .match_px         (match_px),
    .guide_px         (guide_px)
  );

endmodule
