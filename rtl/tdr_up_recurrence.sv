// Up-pass recurrence on one of N or C, two cycles around its loop.
module tdr_up_recurrence
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [FILTER_BITS-1:0] x,
  input  logic [WEIGHT_BITS-1:0] weight,
  output logic [FILTER_BITS-1:0] y
);

  // y = x + ((w*(p - x) + 128) >>> 8) is rewritten as (w*p + (256 - w)*x + 128) >> 8, which is
  // exact for unsigned N and C. The x term is formed ahead of the loop, so the loop holds only
  // the w*p multiply and one add, split across its two cycles.

  logic [FILTER_BITS-1:0] x_a;
  logic [WEIGHT_BITS-1:0] weight_a;
  logic [WEIGHT_BITS-1:0] weight_b;
  logic [FILTER_BITS+3:0] wx_low;
  logic [FILTER_BITS+3:0] wx_high;
  logic [29:0] offset;
  logic [29:0] loop_low;
  logic [FILTER_BITS+3:0] loop_high;
  logic [30:0] loop_sum;

  // WEIGHTED INPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      x_a <= '0;
      weight_a <= '0;
      wx_low <= '0;
      wx_high <= '0;
    end else begin
      x_a <= x;
      weight_a <= weight;
      wx_low <= weight[3:0] * x;
      wx_high <= weight[7:4] * x;
    end
  end

  // OFFSET (256 - w)*x + 128
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      weight_b <= '0;
    end else begin
      offset <= {1'b0, x_a, 8'd0} + 30'd128 - 30'(wx_low) - {1'b0, wx_high, 4'd0};
      weight_b <= weight_a;
    end
  end

  // LOOP
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_low <= '0;
      loop_high <= '0;
    end else begin
      loop_low <= 30'(weight_b[3:0] * y) + offset;
      loop_high <= weight_b[7:4] * y;
    end
  end

  assign loop_sum = {1'b0, loop_low} + {2'b0, loop_high, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) y <= '0;
    else y <= loop_sum[FILTER_BITS+7:8];
  end

endmodule
