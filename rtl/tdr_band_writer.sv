// Band write: collects a column's down-pass results into band buffer words.
module tdr_band_writer
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  group_meta_t meta [4],
  input  logic col_valid,               // a kept column enters the down chain
  input  logic [7:0] col_slot,
  input  logic [1:0] col_seq,
  input  logic [GROUP_ROWS-1:0][BAND_PIXEL_BITS-1:0] pixel,  // unit k: 2k + 6 cycles after col_valid
  output logic half,
  output logic [1:0][3:0] ce,           // per half, so that each macro's select is a register
  output logic we,
  output logic [7:0] addr,
  output logic [3:0] load,              // bank b's write data loads in this cycle
  output logic [3:0][4:0] keep,         // rows of bank b taken from its read two cycles before
  output logic [3:0][255:0] fresh_word, // the group's new rows in place, zero elsewhere
  output logic tile_done,
  output group_meta_t tile_meta
);

  localparam int BANKS = 4;
  localparam int BANK_ROWS = 5;
  localparam int MERGE_DELAY = 2 * (GROUP_ROWS - 1) + 6;

  // BANK PLAN
  // A group writes rows GROUP_ROWS*g onwards, never rows 0 and 1. A bank
  // whose lower rows came from the previous group is read and merged.
  typedef struct packed {
    logic [BANKS-1:0] write;
    logic [BANKS-1:0] merge;
    logic [BANKS-1:0][BANK_ROWS-1:0] fresh;
    logic [BANKS-1:0][BANK_ROWS-1:0][2:0] source;
  } plan_t;

  function automatic plan_t plan_of(input logic [GROUP_INDEX_BITS-1:0] group);
    plan_t plan;
    int first_row;
    int row;
    plan = '0;
    first_row = GROUP_ROWS * int'(group);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_ROWS; j++) begin
        row = BANK_ROWS * b + j;
        if (row >= 2 && row >= first_row && row < first_row + GROUP_ROWS) begin
          plan.fresh[b][j] = 1'b1;
          plan.source[b][j] = 3'(row - first_row);
          plan.write[b] = 1'b1;
        end
      end
      plan.merge[b] = plan.write[b] && (first_row > BANK_ROWS * b) && (first_row > 2);
    end
    return plan;
  endfunction

  // COLUMN CONTROL
  logic read_valid;
  logic [7:0] read_slot;
  logic [1:0] read_seq;
  logic merge_valid;
  logic [7:0] merge_slot;
  logic [1:0] merge_seq;
  plan_t read_plan;
  plan_t merge_plan;

  tdr_align_delay #(
    .WIDTH (11),
    .DEPTH (MERGE_DELAY - 3)
  ) u_read_delay (
    .clk (clk),
    .rst (rst),
    .d   ({col_valid, col_slot, col_seq}),
    .q   ({read_valid, read_slot, read_seq})
  );

  tdr_align_delay #(
    .WIDTH (11),
    .DEPTH (3)
  ) u_merge_delay (
    .clk (clk),
    .rst (rst),
    .d   ({read_valid, read_slot, read_seq}),
    .q   ({merge_valid, merge_slot, merge_seq})
  );

  assign read_plan = plan_of(meta[read_seq].group);
  assign merge_plan = plan_of(meta[merge_seq].group);

  // PIXEL ALIGNMENT
  logic [GROUP_ROWS-1:0][BAND_PIXEL_BITS-1:0] aligned;

  for (genvar k = 0; k < GROUP_ROWS; k++) begin : g_align
    tdr_align_delay #(
      .WIDTH (BAND_PIXEL_BITS),
      .DEPTH (2 * (GROUP_ROWS - 1 - k))
    ) u_pixel_delay (
      .clk (clk),
      .rst (rst),
      .d   (pixel[k]),
      .q   (aligned[k])
    );
  end

  // MERGE
  // The merge itself happens at the bank's pins (tdr_band_buffers): this
  // unit sends the new rows in place and the rows to keep, so that the read
  // word never leaves the bank's channel.
  always_comb begin
    fresh_word = '0;
    keep = '0;
    load = '0;
    for (int b = 0; b < BANKS; b++) begin
      load[b] = merge_valid && merge_plan.write[b];
      for (int j = 0; j < BANK_ROWS; j++) begin
        keep[b][j] = !merge_plan.fresh[b][j] && merge_plan.merge[b];
        for (int k = 0; k < GROUP_ROWS; k++) begin
          if (merge_plan.fresh[b][j] && (merge_plan.source[b][j] == 3'(k))) begin
            fresh_word[b][BAND_PIXEL_BITS*j +: BAND_PIXEL_BITS] = aligned[k];
          end
        end
      end
    end
  end

  // BANK PORTS
  // The merge read of column i is two cycles before its data is used and
  // the write one cycle after, so reads and writes take alternate cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
      ce <= '0;
      we <= 1'b0;
      addr <= '0;
    end else begin
      ce <= '0;
      we <= 1'b0;
      if (merge_valid) begin
        half <= meta[merge_seq].half;
        ce[meta[merge_seq].half] <= merge_plan.write;
        we <= 1'b1;
        addr <= 8'd239 - merge_slot;
      end else if (read_valid) begin
        half <= meta[read_seq].half;
        ce[meta[read_seq].half] <= read_plan.merge;
        addr <= 8'd239 - read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(merge_valid && read_valid && (read_plan.merge != '0)))
        else $error("tdr_band_writer: merge read and write fall in one cycle");
    end
  end

  // TILE DONE
  logic done_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_next <= 1'b0;
      tile_done <= 1'b0;
      tile_meta <= '0;
    end else begin
      done_next <= merge_valid && (merge_slot == 8'd239) && (meta[merge_seq].group == GROUP_INDEX_BITS'(GROUPS - 1));
      tile_done <= done_next;
      if (merge_valid && (merge_slot == 8'd239)) begin
        tile_meta <= meta[merge_seq];
      end
    end
  end

endmodule
