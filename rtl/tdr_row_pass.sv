// One horizontal pass over the two interleaved rows of a lane.
module tdr_row_pass
  import tdr_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic first,                   // first column of the pass: y = x
  input  logic [FILTER_BITS-1:0] x_n,
  input  logic [FILTER_BITS-1:0] x_c,
  input  logic [LUMA_BITS-1:0] luma,
  input  logic [SIDE_BITS-1:0] tag,
  output logic out_valid,               // seven cycles after the input
  output logic [FILTER_BITS-1:0] y_n,
  output logic [FILTER_BITS-1:0] y_c,
  output logic [LUMA_BITS-1:0] out_luma,
  output logic [SIDE_BITS-1:0] out_tag
);

  // INPUT
  logic in_valid;
  logic in_first;
  logic [FILTER_BITS-1:0] in_n;
  logic [FILTER_BITS-1:0] in_c;
  logic [LUMA_BITS-1:0] in_luma;
  logic [LUMA_BITS-1:0] luma_back_1;    // the other row
  logic [LUMA_BITS-1:0] luma_back_2;    // this row, previous column

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_n <= '0;
      in_c <= '0;
      in_luma <= '0;
      luma_back_1 <= '0;
      luma_back_2 <= '0;
    end else begin
      in_valid <= valid;
      if (valid) begin
        in_first <= first;
        in_n <= x_n;
        in_c <= x_c;
        in_luma <= luma;
        luma_back_1 <= in_luma;
        luma_back_2 <= luma_back_1;
      end
    end
  end

  // GRADIENT
  logic [LUMA_BITS-1:0] gradient;
  logic grad_valid;
  logic grad_first;
  logic [LUMA_BITS-1:0] grad;
  logic [FILTER_BITS-1:0] grad_n;
  logic [FILTER_BITS-1:0] grad_c;

  assign gradient = (in_luma >= luma_back_2) ? in_luma - luma_back_2 : luma_back_2 - in_luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
      grad_first <= 1'b0;
      grad <= '0;
      grad_n <= '0;
      grad_c <= '0;
    end else begin
      grad_valid <= in_valid;
      if (in_valid) begin
        grad_first <= in_first;
        grad <= gradient;
        grad_n <= in_n;
        grad_c <= in_c;
      end
    end
  end

  // WEIGHT
  logic [WEIGHT_BITS-1:0] rom_weight;
  logic weight_valid;
  logic [1:0][WEIGHT_BITS-1:0] weight;      // a copy for each channel's rows
  logic [FILTER_BITS-1:0] weight_n;
  logic [FILTER_BITS-1:0] weight_c;

  tdr_weight_rom #(
    .VERTICAL (1'b0)
  ) u_rom (
    .gradient (grad),
    .weight   (rom_weight)
  );

  // A zero weight makes the recurrence return x, which is the first column rule.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
      weight <= '0;
      weight_n <= '0;
      weight_c <= '0;
    end else begin
      weight_valid <= grad_valid;
      if (grad_valid) begin
        weight <= {2{grad_first ? '0 : rom_weight}};
        weight_n <= grad_n;
        weight_c <= grad_c;
      end
    end
  end

  // RECURRENCE
  // Each row's previous output comes back two cycles later, after the other row.
  tdr_recurrence #(
    .OWN_FEEDBACK (1'b1)
  ) u_recurrence (
    .clk     (clk),
    .rst     (rst),
    .valid   (weight_valid),
    .x_n     (weight_n),
    .x_c     (weight_c),
    .weight  (weight),
    .p_n     ('0),
    .p_c     ('0),
    .y_valid (out_valid),
    .y_n     (y_n),
    .y_c     (y_c)
  );

  // SIDE FIELDS
  tdr_align_delay #(
    .WIDTH (LUMA_BITS + SIDE_BITS),
    .DEPTH (7)
  ) u_side_delay (
    .clk (clk),
    .rst (rst),
    .d   ({luma, tag}),
    .q   ({out_luma, out_tag})
  );

endmodule
