// Behavioural model of the fakeram7_256x34 macro.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [33:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [33:0] mem [256];

  always_ff @(posedge clk) begin
    assert (!$isunknown({ce_in, we_in}))
      else $error("fakeram7_256x34: ce_in or we_in unknown at the clock edge");
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
