// Fusion of the warped previous disparity with the new match.
module tdr_fusion
  import tdr_pkg::*;
(
  input  logic clk,                          // lane clock
  input  logic rst,
  input  logic [7:0] decay,
  input  logic [11:0] threshold,
  input  logic [PIXEL_BITS-1:0] prev_px,     // {c_p, d_p}
  input  logic [PIXEL_BITS-1:0] match_px,    // {c_n, d_n}
  input  logic [LUMA_BITS-1:0] luma,
  output fused_t fused                       // four cycles later
);

  logic [DISP_BITS-1:0] prev_disp;
  logic [CONF_BITS-1:0] prev_conf;
  logic [DISP_BITS-1:0] new_disp;
  logic [CONF_BITS-1:0] new_conf;

  assign prev_disp = prev_px[DISP_BITS-1:0];
  assign prev_conf = prev_px[PIXEL_BITS-1:DISP_BITS];
  assign new_disp = match_px[DISP_BITS-1:0];
  assign new_conf = match_px[PIXEL_BITS-1:DISP_BITS];

  // SETTINGS
  // Local copies, because the frame settings come from the far end of the
  // block. They change only when a frame starts, long before its first pixel.
  logic [7:0] decay_q;
  logic [11:0] threshold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decay_q <= '0;
      threshold_q <= '0;
    end else begin
      decay_q <= decay;
      threshold_q <= threshold;
    end
  end

  // DECAY PRODUCT AND DIFFERENCE
  // Both products are kept as two partial products and summed in the next
  // stage, the decay product with its rounding constant.
  logic [12:0] forward_diff;
  logic [11:0] backward_diff;
  logic [10:0] decayed_low_1;
  logic [10:0] decayed_high_1;
  logic [11:0] distance_1;
  logic [12:0] new_low_1;                   // c_n times the low half of d_n
  logic [12:0] new_high_1;
  logic [DISP_BITS-1:0] prev_disp_1;
  logic [CONF_BITS-1:0] new_conf_1;
  logic [LUMA_BITS-1:0] luma_1;

  assign forward_diff = {1'b0, prev_disp} - {1'b0, new_disp};
  assign backward_diff = new_disp - prev_disp;

  always_ff @(posedge clk) begin
    if (rst) begin
      decayed_low_1 <= '0;
      decayed_high_1 <= '0;
      distance_1 <= '0;
      new_low_1 <= '0;
      new_high_1 <= '0;
      prev_disp_1 <= '0;
      new_conf_1 <= '0;
      luma_1 <= '0;
    end else begin
      decayed_low_1 <= 11'(prev_conf) * 11'(decay_q[3:0]);
      decayed_high_1 <= 11'(prev_conf) * 11'(decay_q[7:4]);
      distance_1 <= forward_diff[12] ? backward_diff : forward_diff[11:0];
      new_low_1 <= 13'(new_conf) * 13'(new_disp[5:0]);
      new_high_1 <= 13'(new_conf) * 13'(new_disp[11:6]);
      prev_disp_1 <= prev_disp;
      new_conf_1 <= new_conf;
      luma_1 <= luma;
    end
  end

  // REJECTION
  logic [CONF_BITS-1:0] decayed_weight;
  logic [CONF_BITS-1:0] weight_2;
  logic [1:0][CONF_BITS-1:0] product_weight_2;   // a copy for each partial product
  logic [18:0] new_term_2;
  logic [DISP_BITS-1:0] prev_disp_2;
  logic [CONF_BITS-1:0] new_conf_2;
  logic [LUMA_BITS-1:0] luma_2;

  assign decayed_weight = 7'((15'(decayed_low_1) + {decayed_high_1, 4'd0} + 15'd128) >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_2 <= '0;
      product_weight_2 <= '0;
      new_term_2 <= '0;
      prev_disp_2 <= '0;
      new_conf_2 <= '0;
      luma_2 <= '0;
    end else begin
      weight_2 <= distance_1 > threshold_q ? '0 : decayed_weight;
      product_weight_2 <= {2{distance_1 > threshold_q ? '0 : decayed_weight}};
      new_term_2 <= 19'(new_low_1) + {new_high_1, 6'd0};
      prev_disp_2 <= prev_disp_1;
      new_conf_2 <= new_conf_1;
      luma_2 <= luma_1;
    end
  end

  // WARPED TERM
  // c_w*d_p is also kept as two partial products, added with the new term
  // in the last stage.
  logic [12:0] prev_low_3;                   // c_w times the low half of d_p
  logic [12:0] prev_high_3;
  logic [18:0] new_term_3;
  logic [7:0] conf_sum_3;
  logic [LUMA_BITS-1:0] luma_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_low_3 <= '0;
      prev_high_3 <= '0;
      new_term_3 <= '0;
      conf_sum_3 <= '0;
      luma_3 <= '0;
    end else begin
      prev_low_3 <= 13'(product_weight_2[0]) * 13'(prev_disp_2[5:0]);
      prev_high_3 <= 13'(product_weight_2[1]) * 13'(prev_disp_2[11:6]);
      new_term_3 <= new_term_2;
      conf_sum_3 <= 8'(weight_2) + 8'(new_conf_2);
      luma_3 <= luma_2;
    end
  end

  // SUM
  logic [19:0] sum;

  assign sum = 20'(prev_low_3) + {1'b0, prev_high_3, 6'd0} + 20'(new_term_3);

  always_ff @(posedge clk) begin
    if (rst) begin
      fused <= '0;
    end else begin
      fused.n <= {sum, 1'b0};
      fused.c <= {conf_sum_3, 13'd0};
      fused.luma <= luma_3;
    end
  end

endmodule
