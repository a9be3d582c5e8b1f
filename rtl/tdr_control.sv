// Register ring slave, register file and monitor controller.
module tdr_control
  import tdr_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_rst_async,       // falls with ring_rst_n, for the output gate only
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output settings_t live_settings,
  output logic start,
  input  logic frame_active,
  input  logic frame_done,
  input  logic [15:0] input_dropped,
  input  logic [15:0] prev_dropped,
  output logic mon_enable,
  output logic mon_stress,
  output logic [2:0] mon_osc_sel,
  output logic mon_count_en,
  input  logic [15:0] mon_count,
  input  logic mon_count_valid
);

  // RING CLOCK DOMAIN
  logic core_hold;
  logic req_toggle;
  logic req_write;
  logic [7:0] req_addr;
  logic [31:0] req_wdata;
  logic ack_toggle;
  logic [31:0] reply_rdata;
  logic reply_error;

  tdr_ring_slave u_ring_slave (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .rst_async   (ring_rst_async),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .core_hold   (core_hold),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .reply_rdata (reply_rdata),
    .reply_error (reply_error)
  );

  // CORE CLOCK DOMAIN
  logic access;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic access_error;

  tdr_ring_bridge u_ring_bridge (
    .clk          (core_clk),
    .rst          (core_rst),
    .ring_rst     (ring_rst),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .core_hold    (core_hold),
    .ack_toggle   (ack_toggle),
    .reply_rdata  (reply_rdata),
    .reply_error  (reply_error),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  logic monitor_write;
  logic monitor_hit;
  logic [31:0] monitor_rdata;

  tdr_reg_file u_reg_file (
    .clk           (core_clk),
    .rst           (core_rst),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .live_settings (live_settings),
    .start         (start),
    .frame_active  (frame_active),
    .frame_done    (frame_done),
    .input_dropped (input_dropped),
    .prev_dropped  (prev_dropped),
    .monitor_write (monitor_write),
    .monitor_hit   (monitor_hit),
    .monitor_rdata (monitor_rdata)
  );

  tdr_monitor_ctl u_monitor_ctl (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .reg_write       (monitor_write),
    .reg_addr        (access_addr),
    .reg_wdata       (access_wdata),
    .reg_hit         (monitor_hit),
    .reg_rdata       (monitor_rdata),
    .mon_enable      (mon_enable),
    .mon_stress      (mon_stress),
    .mon_osc_sel     (mon_osc_sel),
    .mon_count_en    (mon_count_en),
    .mon_count       (mon_count),
    .mon_count_valid (mon_count_valid)
  );

endmodule
