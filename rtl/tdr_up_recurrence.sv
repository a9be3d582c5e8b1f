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
  // the w*p multiply and one add, split across its two cycles by a carry-save register. Sums
  // wrap at SUM_BITS, which holds the true result.
  localparam int SUM_BITS = FILTER_BITS + WEIGHT_BITS;
  localparam int DIGITS = WEIGHT_BITS / 2 + 1;

  typedef logic [SUM_BITS-1:0] word_t;
  typedef logic [2:0] digit_t;          // radix-4 digit as {neg, two, one}

  logic [WEIGHT_BITS-1:0] weight_a;
  logic [DIGITS-1:0][2:0] digits_b;
  logic [8:0][SUM_BITS-1:0] x_rows;
  logic [5:0][SUM_BITS-1:0] x_level_1;
  logic [3:0][SUM_BITS-1:0] x_level_2;
  logic [2:0][SUM_BITS-1:0] x_level_3;
  logic [1:0][SUM_BITS-1:0] x_part_next;
  logic [1:0][SUM_BITS-1:0] x_part;
  logic [SUM_BITS-1:0] offset;
  logic [DIGITS-1:0][FILTER_BITS:0] multiple;
  logic [DIGITS-1:0][SUM_BITS-1:0] shifted;
  logic [5:0][SUM_BITS-1:0] rows;
  logic [3:0][SUM_BITS-1:0] level_1;
  logic [2:0][SUM_BITS-1:0] level_2;
  logic [SUM_BITS-1:0] sum_word;
  logic [SUM_BITS-1:0] carry_word;
  logic [SUM_BITS-1:0] loop_sum;

  // carry word of a 3:2 compressor, shifted to its weight
  function automatic word_t carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // radix-4 digit j of the unsigned weight, from bits 2j+1 down to 2j-1
  function automatic digit_t recode(input logic [WEIGHT_BITS-1:0] w, input int j);
    logic [WEIGHT_BITS+2:0] extended;
    logic [2:0] bits;
    extended = {2'b00, w, 1'b0};
    bits = extended[2*j +: 3];
    return {bits[2] & ~(bits[1] & bits[0]),
            (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]),
            bits[1] ^ bits[0]};
  endfunction

  // number of negative digits, which the rows' one's complements leave out
  function automatic logic [2:0] negatives(input logic [WEIGHT_BITS-1:0] w);
    logic [2:0] count;
    count = '0;
    for (int j = 0; j < DIGITS; j++) begin
      count = count + (recode(w, j) >> 2);
    end
    return count;
  endfunction

  // OFFSET (256 - w)*x + 128
  // This is x*(1 + ~w) + 128 in nine rows, row 0 taking x*(1 + ~w[0]): all
  // four levels of 3:2 compressors in the first cycle and the
  // carry-propagate add in the second. The constant row also carries the
  // ones that the loop's negative rows leave out.
  always_comb begin
    x_rows[0] = weight[0] ? SUM_BITS'(x) : SUM_BITS'(x) << 1;
    for (int i = 1; i < 8; i++) begin
      x_rows[i] = weight[i] ? '0 : SUM_BITS'(x) << i;
    end
    x_rows[8] = SUM_BITS'(128) | SUM_BITS'(negatives(weight));
    for (int group = 0; group < 3; group++) begin
      x_level_1[2*group] = x_rows[3*group] ^ x_rows[3*group+1] ^ x_rows[3*group+2];
      x_level_1[2*group+1] = carry(x_rows[3*group], x_rows[3*group+1], x_rows[3*group+2]);
    end
    x_level_2[0] = x_level_1[0] ^ x_level_1[1] ^ x_level_1[2];
    x_level_2[1] = carry(x_level_1[0], x_level_1[1], x_level_1[2]);
    x_level_2[2] = x_level_1[3] ^ x_level_1[4] ^ x_level_1[5];
    x_level_2[3] = carry(x_level_1[3], x_level_1[4], x_level_1[5]);
    x_level_3[0] = x_level_2[0] ^ x_level_2[1] ^ x_level_2[2];
    x_level_3[1] = carry(x_level_2[0], x_level_2[1], x_level_2[2]);
    x_level_3[2] = x_level_2[3];
    x_part_next[0] = x_level_3[0] ^ x_level_3[1] ^ x_level_3[2];
    x_part_next[1] = carry(x_level_3[0], x_level_3[1], x_level_3[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_part <= '0;
      weight_a <= '0;
      offset <= '0;
      digits_b <= '0;
    end else begin
      x_part <= x_part_next;
      weight_a <= weight;
      offset <= x_part[0] + x_part[1];
      for (int j = 0; j < DIGITS; j++) begin
        digits_b[j] <= recode(weight_a, j);
      end
    end
  end

  // LOOP
  // w*y is summed as five radix-4 rows of 0, y or 2y, a negative row as its
  // one's complement. With the offset that makes six rows, which three levels
  // of 3:2 compressors reduce to a sum and a carry word in the first cycle;
  // the second adds them.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      multiple[j] = digits_b[j][1] ? {y, 1'b0} : (digits_b[j][0] ? {1'b0, y} : '0);
      shifted[j] = SUM_BITS'(multiple[j]) << (2 * j);
      rows[j] = digits_b[j][2] ? ~shifted[j] : shifted[j];
    end
    rows[5] = offset;
    for (int group = 0; group < 2; group++) begin
      level_1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level_1[2*group+1] = carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
    level_2[1] = carry(level_1[0], level_1[1], level_1[2]);
    level_2[2] = level_1[3];
    loop_sum = sum_word + carry_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word <= '0;
      carry_word <= '0;
      y <= '0;
    end else begin
      sum_word <= level_2[0] ^ level_2[1] ^ level_2[2];
      carry_word <= carry(level_2[0], level_2[1], level_2[2]);
      y <= loop_sum[SUM_BITS-1:8];
    end
  end

endmodule
