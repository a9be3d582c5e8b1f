// Column state between groups: entry streams over one 1R1W register file.
module tdr_column_state
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic restart,                 // a new group's stream starts from entry 0
  input  logic take,                    // hand out the next entry in the next cycle
  output logic [LUMA_BITS-1:0] luma,
  output logic [FILTER_BITS-1:0] p_n,   // four cycles after luma, expanded
  output logic [FILTER_BITS-1:0] p_c,
  input  logic put_valid,
  input  logic [7:0] put_index,         // entry number, 0 for kept column 223
  input  logic [FILTER_BITS-1:0] put_n,
  input  logic [FILTER_BITS-1:0] put_c,
  input  logic [LUMA_BITS-1:0] put_luma
);

  localparam int ENTRY_BITS = ROW_WORD_BITS;
  localparam int DEPTH = 4;

  logic ren;
  logic [6:0] raddr;
  logic [63:0] rdata;
  logic wen;
  logic [6:0] waddr;
  logic [63:0] wdata;

  tdr_regfile_128x64 u_regfile (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  // READ STREAM
  // Words are fetched ahead into a short queue. An entry is cut from the
  // first two queued words and the first is dropped once it is used up.
  logic ren_1;
  logic ren_2;                          // rdata holds a fetched word
  logic [DEPTH-1:0][63:0] queue;
  logic [2:0] count;
  logic [2:0] outstanding;
  logic [5:0] read_offset;
  logic [6:0] read_next;
  logic [127:0] window;
  logic [6:0] offset_sum;
  logic pop;
  logic fetch;
  logic [ENTRY_BITS-1:0] entry;

  assign window = {queue[1], queue[0]};
  assign offset_sum = {1'b0, read_offset} + 7'(ENTRY_BITS);
  assign pop = take && offset_sum[6];
  assign outstanding = count + 3'(ren) + 3'(ren_1) + 3'(ren_2);
  assign fetch = (read_next < 7'(STATE_WORDS)) && (outstanding < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      ren <= 1'b0;
      ren_1 <= 1'b0;
      ren_2 <= 1'b0;
      raddr <= '0;
      read_next <= '0;
      read_offset <= '0;
      count <= '0;
      queue <= '0;
      entry <= '0;
    end else if (restart) begin
      ren <= 1'b0;
      ren_1 <= 1'b0;
      ren_2 <= 1'b0;
      read_next <= '0;
      read_offset <= '0;
      count <= '0;
    end else begin
      ren <= fetch;
      ren_1 <= ren;
      ren_2 <= ren_1;
      if (fetch) begin
        raddr <= read_next;
        read_next <= read_next + 7'd1;
      end
      if (take) begin
        entry <= ENTRY_BITS'(window >> read_offset);
        read_offset <= offset_sum[5:0];
      end
      if (pop) begin
        for (int i = 0; i < DEPTH - 1; i++) begin
          queue[i] <= queue[i+1];
        end
      end
      if (ren_2) begin
        queue[2'(count - 3'(pop))] <= rdata;
      end
      count <= count + 3'(ren_2) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && take) begin
      assert (count >= (offset_sum > 7'd64 ? 3'd2 : 3'd1))
        else $error("tdr_column_state: entry taken before its words were fetched");
    end
  end

  assign luma = entry[ENTRY_BITS-1:2*STORE_BITS];

  tdr_align_delay #(
    .WIDTH (2 * STORE_BITS),
    .DEPTH (4)
  ) u_state_delay (
    .clk (clk),
    .rst (rst),
    .d   (entry[2*STORE_BITS-1:0]),
    .q   ({p_c[FILTER_BITS-1:STORE_SHIFT], p_n[FILTER_BITS-1:STORE_SHIFT]})
  );

  assign p_n[STORE_SHIFT-1:0] = '0;
  assign p_c[STORE_SHIFT-1:0] = '0;

  // WRITE STREAM
  // Entry i sits at bit 34i of the word string, so its place follows from i alone.
  logic [STORE_BITS-1:0] store_n;
  logic [STORE_BITS-1:0] store_c;
  logic [12:0] put_bit;
  logic put_q;
  logic [12:0] put_bit_q;
  logic [ENTRY_BITS-1:0] put_entry;
  logic [63:0] partial;                 // bits of the word being filled, below put_bit_q[5:0]
  logic [127:0] merged;
  logic [63:0] keep;

  assign store_n = put_n[FILTER_BITS-1:STORE_SHIFT] + STORE_BITS'(put_n[STORE_SHIFT-1]);
  assign store_c = put_c[FILTER_BITS-1:STORE_SHIFT] + STORE_BITS'(put_c[STORE_SHIFT-1]);
  assign put_bit = {put_index, 5'd0} + {4'd0, put_index, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      put_q <= 1'b0;
      put_bit_q <= '0;
      put_entry <= '0;
    end else begin
      put_q <= put_valid;
      if (put_valid) begin
        put_bit_q <= put_bit;
        put_entry <= {put_luma, store_c, store_n};
      end
    end
  end

  assign keep = (64'd1 << put_bit_q[5:0]) - 64'd1;
  assign merged = {64'd0, partial & keep} | (128'(put_entry) << put_bit_q[5:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      wen <= 1'b0;
      waddr <= '0;
      wdata <= '0;
    end else begin
      wen <= 1'b0;
      if (put_q) begin
        if (7'(put_bit_q[5:0]) + 7'(ENTRY_BITS) >= 7'd64) begin
          wen <= 1'b1;
          waddr <= put_bit_q[12:6];
          wdata <= merged[63:0];
          partial <= merged[127:64];
        end else begin
          partial <= merged[63:0];
        end
      end
    end
  end

endmodule
