// Wrapper of one 256 x 128 reorder RAM with registered read data.
module tdr_sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;

  // Enables are held off during scan shift so the macro keeps its contents.
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we & ~scan_en),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_en)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
