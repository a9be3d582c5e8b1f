// Register ring slave: forwards the ring and answers frames for this node.
module tdr_ring_slave
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_async,            // the reset synchronizer's output, for ring_out only
  input  logic scan_en,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  input  logic core_hold,            // core side held in reset (core clock)
  output logic req_toggle,
  output logic req_write,
  output logic [7:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic ack_toggle,
  input  logic [31:0] reply_rdata,   // held by the core side, stable after ack_toggle
  input  logic reply_error
);

  // SLOTS OF THE OUTGOING SYMBOL
  typedef enum logic [2:0] {
    SLOT_FORWARD,
    SLOT_BYTE0,
    SLOT_BYTE1,
    SLOT_BYTE2,
    SLOT_BYTE3,
    SLOT_STATUS
  } slot_t;

  // CROSSINGS
  logic core_hold_seen;
  logic ack_sync;
  logic ack_seen;
  logic ack_edge;

  tdr_sync #(.WIDTH(1)) u_core_hold_sync (
    .clk (clk),
    .d   (core_hold),
    .q   (core_hold_seen)
  );

  tdr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The last-seen acknowledge follows its synchronizer in every cycle, reset
  // included, so a reset of either side never leaves an edge behind.
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_edge = ack_sync ^ ack_seen;

  // FORWARDING PIPELINE
  logic [7:0] in_q;
  logic [7:0] mid_q;
  logic [7:0] out_q;
  slot_t mid_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_q <= 8'h00;
      mid_q <= 8'h00;
    end else begin
      in_q <= ring_in;
      mid_q <= in_q;
    end
  end

  // FRAME TRACKING
  // position is the index of the symbol in in_q while in_frame is set.
  logic in_frame;
  logic [3:0] position;
  logic mine;
  logic is_write;
  logic frame_start;

  assign frame_start = !in_frame && in_q[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      position <= 4'd0;
      mine <= 1'b0;
      is_write <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      position <= 4'd1;
      mine <= in_q[5:0] == RING_NODE;
      is_write <= in_q[6];
    end else if (in_frame) begin
      in_frame <= position != 4'd9;
      position <= position + 4'd1;
    end
  end

  // ISSUE POINTS
  logic outstanding;
  logic read_issue;
  logic write_issue;
  logic issue_free;
  logic addr_mapped;
  logic [7:0] frame_addr;
  logic issue_read;
  logic issue_write;

  assign read_issue = in_frame && mine && !is_write && position == 4'd1;
  assign write_issue = in_frame && mine && is_write && position == 4'd8;
  assign issue_free = !core_hold_seen && !outstanding;
  assign issue_read = read_issue && issue_free;
  assign issue_write = write_issue && issue_free && addr_mapped;

  // HOLDING REGISTERS
  logic holding_clk;
  logic [23:0] frame_data;
  logic [31:0] reply_data_q;

  logic both_in_reset;

  assign both_in_reset = rst && core_hold_seen;

  tdr_clock_gate u_holding_gate (
    .clk     (clk),
    .enable  ((in_frame && mine) || both_in_reset),
    .scan_en (scan_en),
    .gclk    (holding_clk)
  );

  // Request and reply holding registers are cleared only while both sides
  // are in reset, as at power-up. A reset of one side alone leaves them as
  // they are, so it never makes a toggle edge or disturbs an access in
  // flight.
  always_ff @(posedge holding_clk) begin
    if (both_in_reset) begin
      frame_addr <= 8'h00;
      frame_data <= 24'h0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 8'h00;
      req_wdata <= 32'h0;
      reply_data_q <= 32'h0;
    end else begin
      if (in_frame && position == 4'd1) begin
        frame_addr <= in_q;
      end
      if (in_frame && position >= 4'd5 && position <= 4'd7) begin
        frame_data <= {in_q, frame_data[23:8]};
      end
      if (issue_read) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b0;
        req_addr <= in_q;
      end
      if (issue_write) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b1;
        req_addr <= frame_addr;
        req_wdata <= {in_q, frame_data};
      end
      if (ack_edge && outstanding) begin
        reply_data_q <= reply_rdata;
      end
    end
  end

  // ADDRESS MAP
  // Writes are answered before the core replies, so the map is decoded here.
  always_comb begin
    addr_mapped = 1'b0;
    if (frame_addr <= 8'h05) begin
      addr_mapped = 1'b1;
    end
    if (frame_addr >= 8'h08 && frame_addr <= 8'h0a) begin
      addr_mapped = 1'b1;
    end
    if (frame_addr >= 8'h10 && frame_addr <= 8'h2f) begin
      addr_mapped = 1'b1;
    end
  end

  // OUTSTANDING REQUEST
  logic reply_valid;
  logic reply_ok;
  logic frame_refused;

  always_ff @(posedge clk) begin
    if (rst || core_hold_seen) begin
      outstanding <= 1'b0;
      reply_valid <= 1'b0;
      reply_ok <= 1'b0;
    end else if (issue_read || issue_write) begin
      outstanding <= 1'b1;
      reply_valid <= 1'b0;
    end else if (ack_edge && outstanding) begin
      outstanding <= 1'b0;
      reply_valid <= 1'b1;
      reply_ok <= !reply_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      frame_refused <= 1'b0;
    end else if (read_issue) begin
      frame_refused <= !issue_free;
    end else if (write_issue) begin
      frame_refused <= !(issue_free && addr_mapped);
    end
  end

  // SYMBOL REPLACEMENT
  logic answer_ok;
  logic answer_now;
  logic [7:0] status;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_slot <= SLOT_FORWARD;
    end else if (in_frame && mine && !is_write && position == 4'd5) begin
      mid_slot <= SLOT_BYTE0;
    end else if (in_frame && mine && !is_write && position == 4'd6) begin
      mid_slot <= SLOT_BYTE1;
    end else if (in_frame && mine && !is_write && position == 4'd7) begin
      mid_slot <= SLOT_BYTE2;
    end else if (in_frame && mine && !is_write && position == 4'd8) begin
      mid_slot <= SLOT_BYTE3;
    end else if (in_frame && mine && position == 4'd9) begin
      mid_slot <= SLOT_STATUS;
    end else begin
      mid_slot <= SLOT_FORWARD;
    end
  end

  // A read is answered only from a reply that has arrived by the time its
  // first data byte leaves.
  assign answer_now = reply_valid && reply_ok && !frame_refused && !core_hold_seen;
  assign status = {6'd0, is_write ? frame_refused : !answer_ok, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_ok <= 1'b0;
    end else if (mid_slot == SLOT_BYTE0) begin
      answer_ok <= answer_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_q <= 8'h00;
    end else begin
      case (mid_slot)
        SLOT_BYTE0: out_q <= answer_now ? reply_data_q[7:0] : 8'h00;
        SLOT_BYTE1: out_q <= answer_ok ? reply_data_q[15:8] : 8'h00;
        SLOT_BYTE2: out_q <= answer_ok ? reply_data_q[23:16] : 8'h00;
        SLOT_BYTE3: out_q <= answer_ok ? reply_data_q[31:24] : 8'h00;
        SLOT_STATUS: out_q <= status;
        default: out_q <= mid_q;
      endcase
    end
  end

  // The registers take the ring reset one register after its synchronizer;
  // the output is idled by the synchronizer's output itself, which is
  // asserted asynchronously, from the moment ring_rst_n falls.
  assign ring_out = rst_async ? 8'h00 : out_q;

endmodule
