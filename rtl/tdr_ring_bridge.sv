// Core side of the register ring crossing.
module tdr_ring_bridge (
  input  logic clk,
  input  logic rst,
  input  logic ring_rst,             // ring clock domain

  input  logic req_toggle,           // ring clock domain
  input  logic req_write,            // held by the ring side, stable after req_toggle
  input  logic [7:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic core_hold,
  output logic ack_toggle,
  output logic [31:0] reply_rdata,
  output logic reply_error,

  output logic access,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  // CROSSINGS
  logic ring_rst_seen;
  logic req_sync;
  logic req_seen;

  tdr_sync #(.WIDTH(1)) u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_rst_seen)
  );

  tdr_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // The last-seen request follows its synchronizer in every cycle, so an
  // edge that arrives while either side is held is absorbed, never replayed.
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  // RESET HOLD
  // The hold outlasts the core reset by 16 cycles, so that a reset of a few
  // core cycles is still seen by the ring side, which samples it at 5 ns.
  logic [3:0] hold_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 4'hf;
    end else if (hold_count != 4'h0) begin
      hold_count <= hold_count - 4'h1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= hold_count != 4'h0;
    end
  end

  // ACCESS
  assign access = (req_sync ^ req_seen) && !rst && !core_hold && !ring_rst_seen;
  assign access_write = req_write;
  assign access_addr = req_addr;
  assign access_wdata = req_wdata;

  // REPLY
  // The acknowledge and the reply it carries are cleared only while both
  // sides are in reset, as at power-up, and otherwise change only on an
  // access.
  always_ff @(posedge clk) begin
    if (rst && ring_rst_seen) begin
      ack_toggle <= 1'b0;
      reply_rdata <= 32'h0;
      reply_error <= 1'b0;
    end else if (access) begin
      ack_toggle <= !ack_toggle;
      reply_rdata <= access_rdata;
      reply_error <= access_error;
    end
  end

endmodule
