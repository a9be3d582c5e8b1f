// Band buffer bank: one 256x256 macro with registered read data.
module tdr_sram_256x256 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;

  // Enables are held off while scan shifts.
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
