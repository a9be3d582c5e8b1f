// One row of the down pass, two cycles behind the row above.
module tdr_down_unit
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic first,                   // tile row 0: y = x
  input  logic [FILTER_BITS-1:0] x_n,
  input  logic [FILTER_BITS-1:0] x_c,
  input  logic [LUMA_BITS-1:0] luma,
  input  logic [LUMA_BITS-1:0] luma_above,
  input  logic [FILTER_BITS-1:0] p_n,   // four cycles after x
  input  logic [FILTER_BITS-1:0] p_c,
  output logic [LUMA_BITS-1:0] luma_next,   // luma two cycles after x, for the row below
  output logic y_valid,                 // six cycles after x
  output logic [FILTER_BITS-1:0] y_n,
  output logic [FILTER_BITS-1:0] y_c,
  output logic [WEIGHT_BITS-1:0] y_weight,
  output logic [LUMA_BITS-1:0] y_luma
);

  // GRADIENT
  logic [LUMA_BITS-1:0] gradient;
  logic grad_valid;
  logic grad_first;
  logic [LUMA_BITS-1:0] grad;
  logic [FILTER_BITS-1:0] grad_n;
  logic [FILTER_BITS-1:0] grad_c;

  assign gradient = (luma >= luma_above) ? luma - luma_above : luma_above - luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
      grad_first <= 1'b0;
      grad <= '0;
      grad_n <= '0;
      grad_c <= '0;
    end else begin
      grad_valid <= valid;
      if (valid) begin
        grad_first <= first;
        grad <= gradient;
        grad_n <= x_n;
        grad_c <= x_c;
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
    .VERTICAL (1'b1)
  ) u_rom (
    .gradient (grad),
    .weight   (rom_weight)
  );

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
  tdr_recurrence u_recurrence (
    .clk     (clk),
    .rst     (rst),
    .valid   (weight_valid),
    .x_n     (weight_n),
    .x_c     (weight_c),
    .weight  (weight),
    .p_n     (p_n),
    .p_c     (p_c),
    .y_valid (y_valid),
    .y_n     (y_n),
    .y_c     (y_c)
  );

  // SIDE FIELDS
  logic [LUMA_BITS-1:0] luma_2;

  tdr_align_delay #(
    .WIDTH (LUMA_BITS),
    .DEPTH (2)
  ) u_luma_delay (
    .clk (clk),
    .rst (rst),
    .d   (luma),
    .q   (luma_2)
  );

  tdr_align_delay #(
    .WIDTH (LUMA_BITS + WEIGHT_BITS),
    .DEPTH (4)
  ) u_out_delay (
    .clk (clk),
    .rst (rst),
    .d   ({luma_2, weight[0]}),
    .q   ({y_luma, y_weight})
  );

  assign luma_next = luma_2;

endmodule
