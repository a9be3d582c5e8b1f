// Forward and backward row passes of one lane with its row buffers.
module tdr_row_filter
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  slot_ctl_t ctl_in,
  input  fused_t fused,
  output logic out_valid,               // backward result, seventeen cycles after the slot
  output logic out_row,
  output logic [7:0] out_col,           // slot column; the tile column is 255 - out_col
  output logic [1:0] out_seq,
  output logic [FILTER_BITS-1:0] out_n,
  output logic [FILTER_BITS-1:0] out_c,
  output logic [LUMA_BITS-1:0] out_luma
);

  // Slot to row buffer write, and the delay given to the backward fields so
  // that the backward pass reads exactly this many cycles after its slot.
  localparam int FORWARD_LATENCY = 8;

  // FORWARD PASS
  logic fwd_valid;
  logic [FILTER_BITS-1:0] fwd_n;
  logic [FILTER_BITS-1:0] fwd_c;
  logic [LUMA_BITS-1:0] fwd_luma;
  logic fwd_row;
  logic [7:0] fwd_col;
  logic fwd_set;

  tdr_row_pass #(
    .SIDE_BITS (10)
  ) u_forward (
    .clk       (clk),
    .rst       (rst),
    .valid     (ctl_in.fwd_valid),
    .first     (ctl_in.col == 8'd0),
    .x_n       (fused.n),
    .x_c       (fused.c),
    .luma      (fused.luma),
    .tag       ({ctl_in.row, ctl_in.col, ctl_in.fwd_seq[0]}),
    .out_valid (fwd_valid),
    .y_n       (fwd_n),
    .y_c       (fwd_c),
    .out_luma  (fwd_luma),
    .out_tag   ({fwd_row, fwd_col, fwd_set})
  );

  // BACKWARD SLOT DELAY
  logic bwd_req_valid;
  logic bwd_req_row;
  logic [7:0] bwd_req_col;
  logic [1:0] bwd_req_seq;

  tdr_align_delay #(
    .WIDTH (12),
    .DEPTH (FORWARD_LATENCY - 1)
  ) u_bwd_delay (
    .clk (clk),
    .rst (rst),
    .d   ({ctl_in.bwd_valid, ctl_in.row, ctl_in.col, ctl_in.bwd_seq}),
    .q   ({bwd_req_valid, bwd_req_row, bwd_req_col, bwd_req_seq})
  );

  // ROW BUFFER REQUESTS
  // Buffer index is 2*set + row. The forward group and the backward group
  // are consecutive, so they always use different sets.
  logic [3:0] buf_ce;
  logic [3:0] buf_we;
  logic [3:0][7:0] buf_addr;
  logic [ROW_WORD_BITS-1:0] buf_wdata;
  logic [3:0][ROW_WORD_BITS-1:0] buf_rdata;
  logic [STORE_BITS-1:0] store_n;
  logic [STORE_BITS-1:0] store_c;
  logic [3:0] fwd_hit;
  logic [3:0] bwd_hit;

  // store(v) = (v + 128) >> 8 fits 13 bits because no pass leaves its input range.
  assign store_n = fwd_n[FILTER_BITS-1:STORE_SHIFT] + STORE_BITS'(fwd_n[STORE_SHIFT-1]);
  assign store_c = fwd_c[FILTER_BITS-1:STORE_SHIFT] + STORE_BITS'(fwd_c[STORE_SHIFT-1]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fwd_hit[b] = fwd_valid && (fwd_row == b[0]) && (fwd_set == b[1]);
      bwd_hit[b] = bwd_req_valid && (bwd_req_row == b[0]) && (bwd_req_seq[0] == b[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_ce <= '0;
      buf_we <= '0;
      buf_addr <= '0;
      buf_wdata <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        buf_ce[b] <= fwd_hit[b] | bwd_hit[b];
        buf_we[b] <= fwd_hit[b];
        if (fwd_hit[b]) begin
          buf_addr[b] <= fwd_col;
        end else if (bwd_hit[b]) begin
          buf_addr[b] <= ~bwd_req_col;
        end
      end
      if (fwd_valid) begin
        buf_wdata <= {fwd_luma, store_c, store_n};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((fwd_hit & bwd_hit) == '0)
        else $error("tdr_row_filter: forward write and backward read meet in one row buffer");
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    tdr_sram_256x34 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (buf_ce[b]),
      .we      (buf_we[b]),
      .addr    (buf_addr[b]),
      .wdata   (buf_wdata),
      .rdata   (buf_rdata[b])
    );
  end

  // READ DATA
  logic read_valid;
  logic read_row;
  logic [7:0] read_col;
  logic [1:0] read_seq;
  logic [ROW_WORD_BITS-1:0] read_word;

  tdr_align_delay #(
    .WIDTH (12),
    .DEPTH (3)
  ) u_read_delay (
    .clk (clk),
    .rst (rst),
    .d   ({bwd_req_valid, bwd_req_row, bwd_req_col, bwd_req_seq}),
    .q   ({read_valid, read_row, read_col, read_seq})
  );

  assign read_word = buf_rdata[{read_seq[0], read_row}];

  // BACKWARD PASS
  tdr_row_pass #(
    .SIDE_BITS (11)
  ) u_backward (
    .clk       (clk),
    .rst       (rst),
    .valid     (read_valid),
    .first     (read_col == 8'd0),
    .x_n       ({read_word[STORE_BITS-1:0], STORE_SHIFT'(0)}),
    .x_c       ({read_word[2*STORE_BITS-1:STORE_BITS], STORE_SHIFT'(0)}),
    .luma      (read_word[ROW_WORD_BITS-1:2*STORE_BITS]),
    .tag       ({read_row, read_col, read_seq}),
    .out_valid (out_valid),
    .y_n       (out_n),
    .y_c       (out_c),
    .out_luma  (out_luma),
    .out_tag   ({out_row, out_col, out_seq})
  );

endmodule
