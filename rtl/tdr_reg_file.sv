// Register file of the frame settings, status and monitor registers.
module tdr_reg_file
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic access_error,

  output settings_t live_settings,
  output logic start,
  input  logic frame_active,
  input  logic frame_done,
  input  logic [15:0] input_dropped,
  input  logic [15:0] prev_dropped,

  output logic monitor_write,        // write to a monitor register this cycle
  input  logic monitor_hit,          // access_addr is a monitor register
  input  logic [31:0] monitor_rdata
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h02;
  localparam logic [7:0] ADDR_FILTER = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_DROPPED = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5444_5201;

  // WRITES
  logic write;
  logic first_frame;
  logic [4:0] stripes;
  logic [7:0] tiles;
  logic [11:0] width;
  logic [7:0] decay;
  logic [11:0] threshold;

  assign write = access && access_write;
  assign monitor_write = write && monitor_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      first_frame <= 1'b0;
    end else if (write && access_addr == ADDR_CONTROL) begin
      start <= access_wdata[0];
      first_frame <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stripes <= 5'd18;
      tiles <= 8'd135;
      width <= 12'd3840;
    end else if (write && access_addr == ADDR_GEOMETRY) begin
      stripes <= access_wdata[4:0];
      tiles <= access_wdata[15:8];
      width <= access_wdata[27:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decay <= 8'd224;
      threshold <= 12'd32;
    end else if (write && access_addr == ADDR_FILTER) begin
      decay <= access_wdata[7:0];
      threshold <= access_wdata[27:16];
    end
  end

  assign live_settings.stripes = stripes;
  assign live_settings.tiles = tiles;
  assign live_settings.width = width;
  assign live_settings.decay = decay;
  assign live_settings.threshold = threshold;
  assign live_settings.first_frame = first_frame;

  logic unused_wdata;
  assign unused_wdata = ^access_wdata[31:28];

  // FRAME COUNT
  logic [15:0] frames_completed;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_completed <= 16'd0;
    end else if (frame_done) begin
      frames_completed <= frames_completed + 16'd1;
    end
  end

  // READS
  always_comb begin
    access_rdata = 32'd0;
    access_error = 1'b0;
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata = {30'd0, first_frame, start};
      ADDR_GEOMETRY: access_rdata = {4'd0, width, tiles, 3'd0, stripes};
      ADDR_FILTER: access_rdata = {4'd0, threshold, 8'd0, decay};
      ADDR_STATUS: access_rdata = {frames_completed, 15'd0, frame_active};
      ADDR_DROPPED: access_rdata = {prev_dropped, input_dropped};
      default: begin
        access_rdata = monitor_rdata;
        access_error = !monitor_hit;
      end
    endcase
  end

endmodule
