// Two-cycle recurrence y = x + ((w*(p - x) + 128) >> 8) on N and C.
module tdr_recurrence
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic [FILTER_BITS-1:0] x_n,
  input  logic [FILTER_BITS-1:0] x_c,
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [FILTER_BITS-1:0] p_n,   // two cycles after x
  input  logic [FILTER_BITS-1:0] p_c,
  output logic y_valid,                 // four cycles after x
  output logic [FILTER_BITS-1:0] y_n,
  output logic [FILTER_BITS-1:0] y_c
);

  // The sum is formed as (w*p + (256 - w)*x + 128) >> 8, which equals the
  // recurrence exactly because x is an integer. Only w*p is left between p
  // and y, so the x term is built two cycles ahead, outside the loop.
  localparam int PRODUCT_BITS = FILTER_BITS + 4;
  localparam int SUM_BITS = FILTER_BITS + WEIGHT_BITS;

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic [WEIGHT_BITS-1:0] weight_1;
  logic [WEIGHT_BITS-1:0] weight_2;
  logic [1:0][FILTER_BITS-1:0] x;
  logic [1:0][FILTER_BITS-1:0] p;
  logic [1:0][FILTER_BITS-1:0] x_1;
  logic [1:0][PRODUCT_BITS-1:0] x_low;    // x times the low weight nibble
  logic [1:0][PRODUCT_BITS-1:0] x_high;
  logic [1:0][SUM_BITS-1:0] x_term;
  logic [1:0][SUM_BITS-1:0] x_term_next;
  logic [1:0][SUM_BITS-1:0] x_term_3;
  logic [1:0][PRODUCT_BITS-1:0] p_low;
  logic [1:0][PRODUCT_BITS-1:0] p_high;
  logic [1:0][PRODUCT_BITS-1:0] p_low_next;
  logic [1:0][PRODUCT_BITS-1:0] p_high_next;
  logic [1:0][SUM_BITS-1:0] y_sum;
  logic [1:0][FILTER_BITS-1:0] y;

  assign x = {x_c, x_n};
  assign p = {p_c, p_n};
  assign y_n = y[0];
  assign y_c = y[1];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      y_valid <= 1'b0;
      weight_1 <= '0;
      weight_2 <= '0;
    end else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      y_valid <= valid_3;
      if (valid) begin
        weight_1 <= weight;
      end
      if (valid_1) begin
        weight_2 <= weight_1;
      end
    end
  end

  // X TERM
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      x_term_next[ch] = {x_1[ch], 8'd0} + SUM_BITS'(128)
                      - ({x_high[ch], 4'd0} + SUM_BITS'(x_low[ch]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_1 <= '0;
      x_low <= '0;
      x_high <= '0;
      x_term <= '0;
      x_term_3 <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        if (valid) begin
          x_1[ch] <= x[ch];
          x_low[ch] <= PRODUCT_BITS'(x[ch]) * PRODUCT_BITS'(weight[3:0]);
          x_high[ch] <= PRODUCT_BITS'(x[ch]) * PRODUCT_BITS'(weight[7:4]);
        end
        if (valid_1) begin
          x_term[ch] <= x_term_next[ch];
        end
        if (valid_2) begin
          x_term_3[ch] <= x_term[ch];
        end
      end
    end
  end

  // LOOP
  // w*p is summed from rows selected by the weight bits, so a zero weight
  // gives zero even while p is still unknown in a four-state simulation.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      p_low_next[ch] = '0;
      p_high_next[ch] = '0;
      for (int i = 0; i < 4; i++) begin
        p_low_next[ch] = p_low_next[ch] + (weight_2[i] ? PRODUCT_BITS'(p[ch]) << i : '0);
        p_high_next[ch] = p_high_next[ch] + (weight_2[i+4] ? PRODUCT_BITS'(p[ch]) << i : '0);
      end
      y_sum[ch] = {p_high[ch], 4'd0} + SUM_BITS'(p_low[ch]) + x_term_3[ch];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_low <= '0;
      p_high <= '0;
      y <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        if (valid_2) begin
          p_low[ch] <= p_low_next[ch];
          p_high[ch] <= p_high_next[ch];
        end
        if (valid_3) begin
          y[ch] <= y_sum[ch][SUM_BITS-1:8];
        end
      end
    end
  end

endmodule
