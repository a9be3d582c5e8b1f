// Two-cycle recurrence y = x + ((w*(p - x) + 128) >> 8) on N and C.
module tdr_recurrence
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic valid,
  input  logic [FILTER_BITS-1:0] x_n,
  input  logic [FILTER_BITS-1:0] x_c,
  input  logic [1:0][WEIGHT_BITS-1:0] weight,  // one copy per channel
  input  logic [FILTER_BITS-1:0] p_n,   // two cycles after x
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

  typedef logic [SUM_BITS-1:0] word_t;

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic [WEIGHT_BITS-1:0] weight_1;
  logic [1:0][WEIGHT_BITS-1:0] weight_2;  // one copy per channel
  logic [1:0][FILTER_BITS-1:0] x;
  logic [1:0][FILTER_BITS-1:0] p;
  logic [1:0][8:0][SUM_BITS-1:0] x_rows;
  logic [1:0][5:0][SUM_BITS-1:0] x_level_1;
  logic [1:0][3:0][SUM_BITS-1:0] x_level_2;
  logic [1:0][2:0][SUM_BITS-1:0] x_part_next;
  logic [1:0][2:0][SUM_BITS-1:0] x_part;
  logic [1:0][SUM_BITS-1:0] x_term_next;
  logic [1:0][SUM_BITS-1:0] x_term;
  logic [1:0][8:0][SUM_BITS-1:0] rows;
  logic [1:0][5:0][SUM_BITS-1:0] level_1;
  logic [1:0][3:0][SUM_BITS-1:0] level_2;
  logic [1:0][2:0][SUM_BITS-1:0] level_3;
  logic [1:0][SUM_BITS-1:0] sum_next;
  logic [1:0][SUM_BITS-1:0] carry_next;
  logic [1:0][SUM_BITS-1:0] sum_word;
  logic [1:0][SUM_BITS-1:0] carry_word;
  logic [1:0][SUM_BITS-1:0] y_sum;
  logic [1:0][FILTER_BITS-1:0] y;

  // carry word of a 3:2 compressor, shifted to its weight
  function automatic word_t carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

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
        weight_1 <= weight[0];
      end
      if (valid_1) begin
        weight_2 <= {2{weight_1}};
      end
    end
  end

  // X TERM
  // (256 - w)*x + 128 is x*(1 + ~w) + 128. Row 0 takes x*(1 + ~w[0]), so the
  // sum has nine rows: three levels of 3:2 compressors in the first cycle,
  // the last level and the carry-propagate add in the second.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      x_rows[ch][0] = weight[ch][0] ? SUM_BITS'(x[ch]) : SUM_BITS'(x[ch]) << 1;
      for (int i = 1; i < 8; i++) begin
        x_rows[ch][i] = weight[ch][i] ? '0 : SUM_BITS'(x[ch]) << i;
      end
      x_rows[ch][8] = SUM_BITS'(128);
      for (int group = 0; group < 3; group++) begin
        x_level_1[ch][2*group] = x_rows[ch][3*group] ^ x_rows[ch][3*group+1] ^ x_rows[ch][3*group+2];
        x_level_1[ch][2*group+1] = carry(x_rows[ch][3*group], x_rows[ch][3*group+1], x_rows[ch][3*group+2]);
      end
      x_level_2[ch][0] = x_level_1[ch][0] ^ x_level_1[ch][1] ^ x_level_1[ch][2];
      x_level_2[ch][1] = carry(x_level_1[ch][0], x_level_1[ch][1], x_level_1[ch][2]);
      x_level_2[ch][2] = x_level_1[ch][3] ^ x_level_1[ch][4] ^ x_level_1[ch][5];
      x_level_2[ch][3] = carry(x_level_1[ch][3], x_level_1[ch][4], x_level_1[ch][5]);
      x_part_next[ch][0] = x_level_2[ch][0] ^ x_level_2[ch][1] ^ x_level_2[ch][2];
      x_part_next[ch][1] = carry(x_level_2[ch][0], x_level_2[ch][1], x_level_2[ch][2]);
      x_part_next[ch][2] = x_level_2[ch][3];
      x_term_next[ch] = (x_part[ch][0] ^ x_part[ch][1] ^ x_part[ch][2])
                      + carry(x_part[ch][0], x_part[ch][1], x_part[ch][2]);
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
  // The first loop cycle reduces the eight weighted rows of p and the x term
  // to a sum and a carry word; the second adds them. The carry-save register
  // splits the loop into two even halves. Rows are selected by the weight
  // bits, so a zero weight gives zero even while p is still unknown in a
  // four-state simulation.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = 0; i < 8; i++) begin
        rows[ch][i] = weight_2[ch][i] ? SUM_BITS'(p[ch]) << i : '0;
      end
      rows[ch][8] = x_term[ch];
      for (int group = 0; group < 3; group++) begin
        level_1[ch][2*group] = rows[ch][3*group] ^ rows[ch][3*group+1] ^ rows[ch][3*group+2];
        level_1[ch][2*group+1] = carry(rows[ch][3*group], rows[ch][3*group+1], rows[ch][3*group+2]);
      end
      level_2[ch][0] = level_1[ch][0] ^ level_1[ch][1] ^ level_1[ch][2];
      level_2[ch][1] = carry(level_1[ch][0], level_1[ch][1], level_1[ch][2]);
      level_2[ch][2] = level_1[ch][3] ^ level_1[ch][4] ^ level_1[ch][5];
      level_2[ch][3] = carry(level_1[ch][3], level_1[ch][4], level_1[ch][5]);
      level_3[ch][0] = level_2[ch][0] ^ level_2[ch][1] ^ level_2[ch][2];
      level_3[ch][1] = carry(level_2[ch][0], level_2[ch][1], level_2[ch][2]);
      level_3[ch][2] = level_2[ch][3];
      sum_next[ch] = level_3[ch][0] ^ level_3[ch][1] ^ level_3[ch][2];
      carry_next[ch] = carry(level_3[ch][0], level_3[ch][1], level_3[ch][2]);
      y_sum[ch] = sum_word[ch] + carry_word[ch];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_word <= '0;
      carry_word <= '0;
    end else begin
      sum_word <= sum_next;
      carry_word <= carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        if (valid_3) begin
          y[ch] <= y_sum[ch][SUM_BITS-1:8];
        end
      end
    end
  end

endmodule
