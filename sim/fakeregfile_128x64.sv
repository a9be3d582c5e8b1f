// Behavioural model of the fakeregfile_128x64 macro.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic wclk
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    assert (!$isunknown(wen_in))
      else $error("fakeregfile_128x64: wen_in unknown at the clock edge");
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    assert (!$isunknown(ren_in))
      else $error("fakeregfile_128x64: ren_in unknown at the clock edge");
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
