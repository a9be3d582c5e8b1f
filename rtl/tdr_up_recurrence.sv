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

  typedef logic [SUM_BITS-1:0] word_t;

  logic [WEIGHT_BITS-1:0] weight_a;
  logic [WEIGHT_BITS-1:0] weight_b;
  logic [8:0][SUM_BITS-1:0] x_rows;
  logic [5:0][SUM_BITS-1:0] x_level_1;
  logic [3:0][SUM_BITS-1:0] x_level_2;
  logic [2:0][SUM_BITS-1:0] x_part_next;
  logic [2:0][SUM_BITS-1:0] x_part;
  logic [SUM_BITS-1:0] offset;
  logic [8:0][SUM_BITS-1:0] rows;
  logic [5:0][SUM_BITS-1:0] level_1;
  logic [3:0][SUM_BITS-1:0] level_2;
  logic [2:0][SUM_BITS-1:0] level_3;
  logic [SUM_BITS-1:0] sum_word;
  logic [SUM_BITS-1:0] carry_word;
  logic [SUM_BITS-1:0] loop_sum;

  // carry word of a 3:2 compressor, shifted to its weight
  function automatic word_t carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // OFFSET (256 - w)*x + 128
  // This is x*(1 + ~w) + 128 in nine rows, row 0 taking x*(1 + ~w[0]): three
  // levels of 3:2 compressors in the first cycle, the last level and the
  // carry-propagate add in the second.
  always_comb begin
    x_rows[0] = weight[0] ? SUM_BITS'(x) : SUM_BITS'(x) << 1;
    for (int i = 1; i < 8; i++) begin
      x_rows[i] = weight[i] ? '0 : SUM_BITS'(x) << i;
    end
    x_rows[8] = SUM_BITS'(128);
    for (int group = 0; group < 3; group++) begin
      x_level_1[2*group] = x_rows[3*group] ^ x_rows[3*group+1] ^ x_rows[3*group+2];
      x_level_1[2*group+1] = carry(x_rows[3*group], x_rows[3*group+1], x_rows[3*group+2]);
    end
    x_level_2[0] = x_level_1[0] ^ x_level_1[1] ^ x_level_1[2];
    x_level_2[1] = carry(x_level_1[0], x_level_1[1], x_level_1[2]);
    x_level_2[2] = x_level_1[3] ^ x_level_1[4] ^ x_level_1[5];
    x_level_2[3] = carry(x_level_1[3], x_level_1[4], x_level_1[5]);
    x_part_next[0] = x_level_2[0] ^ x_level_2[1] ^ x_level_2[2];
    x_part_next[1] = carry(x_level_2[0], x_level_2[1], x_level_2[2]);
    x_part_next[2] = x_level_2[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_part <= '0;
      weight_a <= '0;
      offset <= '0;
      weight_b <= '0;
    end else begin
      x_part <= x_part_next;
      weight_a <= weight;
      offset <= (x_part[0] ^ x_part[1] ^ x_part[2]) + carry(x_part[0], x_part[1], x_part[2]);
      weight_b <= weight_a;
    end
  end

  // LOOP
  // The first cycle reduces the eight weighted rows of y and the offset to a
  // sum and a carry word, the second adds them.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = weight_b[i] ? SUM_BITS'(y) << i : '0;
    end
    rows[8] = offset;
    for (int group = 0; group < 3; group++) begin
      level_1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level_1[2*group+1] = carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
    level_2[1] = carry(level_1[0], level_1[1], level_1[2]);
    level_2[2] = level_1[3] ^ level_1[4] ^ level_1[5];
    level_2[3] = carry(level_1[3], level_1[4], level_1[5]);
    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = carry(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    loop_sum = sum_word + carry_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word <= '0;
      carry_word <= '0;
      y <= '0;
    end else begin
      sum_word <= level_3[0] ^ level_3[1] ^ level_3[2];
      carry_word <= carry(level_3[0], level_3[1], level_3[2]);
      y <= loop_sum[SUM_BITS-1:8];
    end
  end

endmodule
