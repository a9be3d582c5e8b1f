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
    // An unknown enable, as before the first reset edge, leaves the whole
    // array unknown, as the macro's own model does.
    if ($isunknown(wen_in)) begin
      foreach (mem[i]) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
