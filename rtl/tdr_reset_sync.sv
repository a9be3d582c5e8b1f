// Reset synchronizer: asynchronous assertion, two-stage release.
module tdr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_copy               // same value, from a second last stage
);

  logic stage1;
  logic stage2;
  logic stage2_copy;

  // The last stage is doubled for loads at the far side of the block; both
  // copies sample the same first stage.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage2_copy <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage2_copy <= stage1;
    end
  end

  // Scan shift drives the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : stage2;
  assign rst_n_copy = test_mode ? rst_n_in : stage2_copy;

endmodule
