// Two-cycle recurrence y = x + ((w*(p - x) + 128) >> 8) on N and C.
module tdr_recurrence
  import tdr_pkg::*;
#(
  parameter bit OWN_FEEDBACK = 1'b0     // p is this module's own y, from a copy register
) (
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic [FILTER_BITS-1:0] x_n,
  input  logic [FILTER_BITS-1:0] x_c,
  input  logic [1:0][WEIGHT_BITS-1:0] weight,  // one copy per channel
  input  logic [FILTER_BITS-1:0] p_n,   // two cycles after x, unused with OWN_FEEDBACK
  input  logic [FILTER_BITS-1:0] p_c,
  output logic y_valid,                 // four cycles after x
  output logic [FILTER_BITS-1:0] y_n,
  output logic [FILTER_BITS-1:0] y_c
);

  // The sum is formed as (w*p + (256 - w)*x + 128) >> 8, which equals the
  // recurrence exactly because x is an integer. Only w*p is left between p
  // and y, so the x term is built ahead, outside the loop. Sums wrap at
  // SUM_BITS, which holds the true result.
  localparam int SUM_BITS = FILTER_BITS + WEIGHT_BITS;
  localparam int DIGITS = WEIGHT_BITS / 2 + 1;
  localparam int HALF_BITS = 15;          // row bits selected by the low copy of the digits

  typedef logic [SUM_BITS-1:0] word_t;
  typedef logic [2:0] digit_t;          // radix-4 digit as {neg, two, one}

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic [WEIGHT_BITS-1:0] weight_1;
  logic [1:0][1:0][DIGITS-1:0][2:0] digits_2;  // per channel, for the low and high halves of a row
  logic [1:0][FILTER_BITS-1:0] x;
  logic [1:0][FILTER_BITS-1:0] p;
  logic [1:0][8:0][SUM_BITS-1:0] x_rows;
  logic [1:0][5:0][SUM_BITS-1:0] x_level_1;
  logic [1:0][3:0][SUM_BITS-1:0] x_level_2;
  logic [1:0][2:0][SUM_BITS-1:0] x_level_3;
  logic [1:0][1:0][SUM_BITS-1:0] x_part_next;
  logic [1:0][1:0][SUM_BITS-1:0] x_part;
  logic [1:0][SUM_BITS-1:0] x_term_next;
  logic [1:0][SUM_BITS-1:0] x_term;
  logic [1:0][1:0][DIGITS-1:0][FILTER_BITS:0] multiple;
  logic [1:0][1:0][DIGITS-1:0][SUM_BITS-1:0] shifted;
  logic [1:0][1:0][DIGITS-1:0][SUM_BITS-1:0] half_rows;
  logic [1:0][5:0][SUM_BITS-1:0] rows;
  logic [1:0][3:0][SUM_BITS-1:0] level_1;
  logic [1:0][2:0][SUM_BITS-1:0] level_2;
  logic [1:0][SUM_BITS-1:0] sum_next;
  logic [1:0][SUM_BITS-1:0] carry_next;
  logic [1:0][SUM_BITS-1:0] sum_word;
  logic [1:0][SUM_BITS-1:0] carry_word;
  logic [1:0][SUM_BITS-1:0] y_sum;
  logic [1:0][SUM_BITS-1:0] out_sum_word;
  logic [1:0][SUM_BITS-1:0] out_carry_word;
  logic [1:0][SUM_BITS-1:0] out_sum;
  logic [1:0][FILTER_BITS-1:0] y;
  logic [1:0][FILTER_BITS-1:0] y_loop;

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

  assign x = {x_c, x_n};
  assign p = OWN_FEEDBACK ? y_loop : {p_c, p_n};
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
      digits_2 <= '0;
    end else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      y_valid <= valid_3;
      if (valid) begin
        weight_1 <= weight[0];
      end
      if (valid_1) begin
        for (int ch = 0; ch < 2; ch++) begin
          for (int half = 0; half < 2; half++) begin
            for (int j = 0; j < DIGITS; j++) begin
              digits_2[ch][half][j] <= recode(weight_1, j);
            end
          end
        end
      end
    end
  end

  // X TERM
  // (256 - w)*x + 128 is x*(1 + ~w) + 128. Row 0 takes x*(1 + ~w[0]), so the
  // sum has nine rows: all four levels of 3:2 compressors in the first
  // cycle and the carry-propagate add in the second. The constant row also
  // carries the ones that the loop's negative rows leave out.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      x_rows[ch][0] = weight[ch][0] ? SUM_BITS'(x[ch]) : SUM_BITS'(x[ch]) << 1;
      for (int i = 1; i < 8; i++) begin
        x_rows[ch][i] = weight[ch][i] ? '0 : SUM_BITS'(x[ch]) << i;
      end
      x_rows[ch][8] = SUM_BITS'(128) | SUM_BITS'(negatives(weight[ch]));
      for (int group = 0; group < 3; group++) begin
        x_level_1[ch][2*group] = x_rows[ch][3*group] ^ x_rows[ch][3*group+1] ^ x_rows[ch][3*group+2];
        x_level_1[ch][2*group+1] = carry(x_rows[ch][3*group], x_rows[ch][3*group+1], x_rows[ch][3*group+2]);
      end
      x_level_2[ch][0] = x_level_1[ch][0] ^ x_level_1[ch][1] ^ x_level_1[ch][2];
      x_level_2[ch][1] = carry(x_level_1[ch][0], x_level_1[ch][1], x_level_1[ch][2]);
      x_level_2[ch][2] = x_level_1[ch][3] ^ x_level_1[ch][4] ^ x_level_1[ch][5];
      x_level_2[ch][3] = carry(x_level_1[ch][3], x_level_1[ch][4], x_level_1[ch][5]);
      x_level_3[ch][0] = x_level_2[ch][0] ^ x_level_2[ch][1] ^ x_level_2[ch][2];
      x_level_3[ch][1] = carry(x_level_2[ch][0], x_level_2[ch][1], x_level_2[ch][2]);
      x_level_3[ch][2] = x_level_2[ch][3];
      x_part_next[ch][0] = x_level_3[ch][0] ^ x_level_3[ch][1] ^ x_level_3[ch][2];
      x_part_next[ch][1] = carry(x_level_3[ch][0], x_level_3[ch][1], x_level_3[ch][2]);
      x_term_next[ch] = x_part[ch][0] + x_part[ch][1];
    end
  end

  // The x term registers load every cycle: each value is read exactly one
  // cycle later, so an enable would only lengthen the paths into them.
  always_ff @(posedge clk) begin
    if (rst) begin
      x_part <= '0;
      x_term <= '0;
    end else begin
      x_part <= x_part_next;
      x_term <= x_term_next;
    end
  end

  // LOOP
  // w*p is summed as five radix-4 rows of 0, p or 2p, a negative row as its
  // one's complement. With the x term that makes six rows, which three
  // levels of 3:2 compressors reduce to a sum and a carry word in the first
  // loop cycle; the second adds them. The rows are selected by registered
  // digits, so a zero weight gives zero even while p is still unknown in a
  // four-state simulation.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      for (int j = 0; j < DIGITS; j++) begin
        for (int half = 0; half < 2; half++) begin
          multiple[ch][half][j] = digits_2[ch][half][j][1] ? {p[ch], 1'b0}
                                : (digits_2[ch][half][j][0] ? {1'b0, p[ch]} : '0);
          shifted[ch][half][j] = SUM_BITS'(multiple[ch][half][j]) << (2 * j);
          half_rows[ch][half][j] = digits_2[ch][half][j][2] ? ~shifted[ch][half][j] : shifted[ch][half][j];
        end
        rows[ch][j] = {half_rows[ch][1][j][SUM_BITS-1:HALF_BITS], half_rows[ch][0][j][HALF_BITS-1:0]};
      end
      rows[ch][5] = x_term[ch];
      for (int group = 0; group < 2; group++) begin
        level_1[ch][2*group] = rows[ch][3*group] ^ rows[ch][3*group+1] ^ rows[ch][3*group+2];
        level_1[ch][2*group+1] = carry(rows[ch][3*group], rows[ch][3*group+1], rows[ch][3*group+2]);
      end
      level_2[ch][0] = level_1[ch][0] ^ level_1[ch][1] ^ level_1[ch][2];
      level_2[ch][1] = carry(level_1[ch][0], level_1[ch][1], level_1[ch][2]);
      level_2[ch][2] = level_1[ch][3];
      sum_next[ch] = level_2[ch][0] ^ level_2[ch][1] ^ level_2[ch][2];
      carry_next[ch] = carry(level_2[ch][0], level_2[ch][1], level_2[ch][2]);
      y_sum[ch] = sum_word[ch] + carry_word[ch];
      out_sum[ch] = out_sum_word[ch] + out_carry_word[ch];
    end
  end

  // The output has its own copy of the two words and its own add, so that
  // neither the wire to the output's loads nor its register sits in the loop.
  // The copy holds between samples, so y can load every cycle and its add
  // has no select behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word <= '0;
      carry_word <= '0;
      out_sum_word <= '0;
      out_carry_word <= '0;
    end else begin
      sum_word <= sum_next;
      carry_word <= carry_next;
      if (valid_2) begin
        out_sum_word <= sum_next;
        out_carry_word <= carry_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y <= '0;
      y_loop <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        y[ch] <= out_sum[ch][SUM_BITS-1:8];
        if (valid_3) begin
          y_loop[ch] <= y_sum[ch][SUM_BITS-1:8];
        end
      end
    end
  end

endmodule
