// Pipelined restoring divide of N by C into a refined pixel, one quotient bit a stage.
module tdr_divider
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [FILTER_BITS-1:0] numerator,
  input  logic [FILTER_BITS-1:0] denominator,
  output logic [PIXEL_BITS-1:0] pixel
);

  localparam int QUOTIENT_BITS = 13;

  logic zero [QUOTIENT_BITS+1];
  logic saturate [QUOTIENT_BITS+1];
  logic [CONF_BITS-1:0] confidence [QUOTIENT_BITS+1];
  logic [FILTER_BITS-1:0] divisor [QUOTIENT_BITS+1];
  logic signed [FILTER_BITS:0] remainder [QUOTIENT_BITS+1];
  logic [QUOTIENT_BITS-1:0] quotient [QUOTIENT_BITS+1];

  logic [CONF_BITS:0] confidence_round;
  assign confidence_round = {1'b0, denominator[20:14]} + {7'd0, denominator[13]};

  // SPECIAL CASES AND CONFIDENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      zero[0] <= 1'b0;
      saturate[0] <= 1'b0;
      confidence[0] <= '0;
      divisor[0] <= '0;
      remainder[0] <= '0;
      quotient[0] <= '0;
    end else begin
      zero[0] <= denominator == '0;
      saturate[0] <= numerator >= denominator;
      confidence[0] <= confidence_round[CONF_BITS] ? {CONF_BITS{1'b1}} : confidence_round[CONF_BITS-1:0];
      divisor[0] <= denominator;
      remainder[0] <= {1'b0, numerator};
      quotient[0] <= '0;
    end
  end

  // QUOTIENT BITS
  // Non-restoring: a negative remainder is kept and the divisor added back in
  // the next stage, which gives the restoring quotient bits with no select
  // after the adder. With N < C the remainder stays within (-C, C). When
  // N >= C it may wrap, and the result is overridden at the end.
  for (genvar stage = 1; stage <= QUOTIENT_BITS; stage++) begin : g_stage
    logic signed [FILTER_BITS+1:0] doubled;
    logic signed [FILTER_BITS+1:0] step;
    logic signed [FILTER_BITS+1:0] next;

    assign doubled = {remainder[stage-1], 1'b0};
    assign step = $signed({2'b0, divisor[stage-1]});
    assign next = remainder[stage-1] < 0 ? doubled + step : doubled - step;

    always_ff @(posedge clk) begin
      if (rst) begin
        zero[stage] <= 1'b0;
        saturate[stage] <= 1'b0;
        confidence[stage] <= '0;
        divisor[stage] <= '0;
        remainder[stage] <= '0;
        quotient[stage] <= '0;
      end else begin
        zero[stage] <= zero[stage-1];
        saturate[stage] <= saturate[stage-1];
        confidence[stage] <= confidence[stage-1];
        divisor[stage] <= divisor[stage-1];
        remainder[stage] <= next[FILTER_BITS:0];
        quotient[stage] <= {quotient[stage-1][QUOTIENT_BITS-2:0], !next[FILTER_BITS+1]};
      end
    end
  end

  // ROUNDED DISPARITY
  logic [QUOTIENT_BITS-1:0] final_quotient;
  logic [DISP_BITS:0] disparity_round;

  assign final_quotient = quotient[QUOTIENT_BITS];
  assign disparity_round = {1'b0, final_quotient[QUOTIENT_BITS-1:1]} + {12'd0, final_quotient[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel <= '0;
    end else if (zero[QUOTIENT_BITS]) begin
      pixel <= '0;
    end else if (saturate[QUOTIENT_BITS] || disparity_round[DISP_BITS]) begin
      pixel <= {confidence[QUOTIENT_BITS], {DISP_BITS{1'b1}}};
    end else begin
      pixel <= {confidence[QUOTIENT_BITS], disparity_round[DISP_BITS-1:0]};
    end
  end

endmodule
