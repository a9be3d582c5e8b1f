// One up-pass lane: band word hold, row select, N and C recurrences and the divider.
module tdr_up_lane
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic capture,                      // band_word holds the word of this step's bank
  input  logic parity,                       // which of the lane's two columns
  input  logic top,                          // tile row 19, where the pass starts
  input  logic [2:0] slot,                   // tile row mod 5
  input  logic [255:0] band_word,
  output logic [PIXEL_BITS-1:0] pixel
);

  logic [255:0] word [2];
  logic [1:0][4:0] pick_s4;                  // one-hot column and row of the band word
  logic top_s4;
  logic top_s5;
  logic [BAND_PIXEL_BITS-1:0] band_pixel;
  logic [BAND_PIXEL_BITS-1:0] selected;
  logic [WEIGHT_BITS-1:0] weight_d1;
  logic [WEIGHT_BITS-1:0] weight_d2;
  logic [WEIGHT_BITS-1:0] weight;
  logic [FILTER_BITS-1:0] up_n;
  logic [FILTER_BITS-1:0] up_c;

  // WORD HOLD
  // The row select is decoded into one-hot registers here, so that the wide
  // select below is a plain AND-OR behind them.
  always_ff @(posedge clk) begin
    if (rst) begin
      word[0] <= '0;
      word[1] <= '0;
      pick_s4 <= '0;
      top_s4 <= 1'b0;
    end else begin
      if (capture) word[parity] <= band_word;
      for (int column = 0; column < 2; column++) begin
        for (int row = 0; row < 5; row++) begin
          pick_s4[column][row] <= parity == 1'(column) && (slot == 3'(row) || (row == 4 && slot > 3'd4));
        end
      end
      top_s4 <= top;
    end
  end

  // ROW SELECT
  always_comb begin
    selected = '0;
    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 5; row++) begin
        selected = selected | ({BAND_PIXEL_BITS{pick_s4[column][row]}} & word[column][BAND_PIXEL_BITS*row +: BAND_PIXEL_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band_pixel <= '0;
      top_s5 <= 1'b0;
    end else begin
      band_pixel <= selected;
      top_s5 <= top_s4;
    end
  end

  // WEIGHT OF THE ROW BELOW
  // Steps alternate between the two columns, so the same column's previous row is two
  // steps back. Row 19 takes weight 0, which makes the recurrence return y_d(19).
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_d1 <= '0;
      weight_d2 <= '0;
    end else begin
      weight_d1 <= band_pixel[BAND_PIXEL_BITS-1 -: WEIGHT_BITS];
      weight_d2 <= weight_d1;
    end
  end

  assign weight = top_s5 ? '0 : weight_d2;

  // RECURRENCES
  tdr_up_recurrence u_recurrence_n (
    .clk(clk),
    .rst(rst),
    .x(band_pixel[FILTER_BITS-1:0]),
    .weight(weight),
    .y(up_n)
  );

  tdr_up_recurrence u_recurrence_c (
    .clk(clk),
    .rst(rst),
    .x(band_pixel[2*FILTER_BITS-1:FILTER_BITS]),
    .weight(weight),
    .y(up_c)
  );

  // DIVIDE
  tdr_divider u_divider (
    .clk(clk),
    .rst(rst),
    .numerator(up_n),
    .denominator(up_c),
    .pixel(pixel)
  );

endmodule
