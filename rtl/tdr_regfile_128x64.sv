// Column state memory: one 128x64 register file with registered read data.
module tdr_regfile_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  // Enables are held off while scan shifts. Words are always written whole.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen & ~scan_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
