// Behavioural model of the 256 x 128 single-port reorder RAM.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    // An unknown enable, as before the first reset edge, leaves the whole
    // array unknown, as the macro's own model does.
    if ($isunknown({ce_in, we_in})) begin
      foreach (mem[i]) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
