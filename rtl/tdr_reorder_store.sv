// Both reorder banks of one stream packed into LANES macros, with writes queued behind reads.
module tdr_reorder_store
  import tdr_pkg::*;
#(
  parameter int WIDTH = 76,
  localparam int ROW_BITS = $clog2(GROUP_ROWS),
  localparam int ADDR_BITS = ROW_BITS + 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write,
  input  logic write_bank,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WIDTH-1:0] write_data,
  output logic hold,                    // close the port, the queue is filling
  input  logic read,
  input  logic read_bank,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WIDTH-1:0] read_word    // in the cycle after the wrapper register is loaded
);

  localparam int MACROS = (2 * GROUP_BEATS + 255) / 256;
  localparam int QUEUE_DEPTH = 4;

  // LINE ADDRESSES
  // Bank 1 follows bank 0, so at three lanes the middle macro holds the end
  // of bank 0 and the start of bank 1.
  logic [9:0] read_line;
  logic [9:0] write_line;

  assign read_line = 10'(read_addr) + (read_bank ? 10'(GROUP_BEATS) : 10'd0);
  assign write_line = 10'(write_addr) + (write_bank ? 10'(GROUP_BEATS) : 10'd0);

  // WRITE QUEUE
  // A write waits while the phase A read holds its macro. Up to two beats
  // are on their way when the port closes, so it closes at two entries.
  logic [9:0] head_line;
  logic [WIDTH-1:0] head_data;
  logic [$clog2(QUEUE_DEPTH):0] count;
  logic head_blocked;
  logic pop;

  tdr_write_queue #(
    .WIDTH (10 + WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (write),
    .push_data ({write_line, write_data}),
    .pop       (pop),
    .head      ({head_line, head_data}),
    .count     (count)
  );

  assign head_blocked = read && (read_line[9:8] == head_line[9:8]);
  assign pop = (count != '0) && !head_blocked;
  assign hold = count >= 2;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && !pop && int'(count) == QUEUE_DEPTH))
        else $error("%m: reorder write queue overflow");
    end
  end

  // MACROS
  logic [MACROS-1:0][127:0] rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here = read && int'(read_line[9:8]) == m;
    assign write_here = pop && int'(head_line[9:8]) == m;

    tdr_sram_256x128 u_macro (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_here | write_here),
      .we      (write_here),
      .addr    (write_here ? head_line[7:0] : read_line[7:0]),
      .wdata   (128'(head_data)),
      .rdata   (rdata[m])
    );
  end

  // READ DATA
  logic [1:0][1:0] tag_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_macro <= '0;
    end else begin
      tag_macro <= {tag_macro[0], read_line[9:8]};
    end
  end

  assign read_word = rdata[int'(tag_macro[1]) % MACROS][WIDTH-1:0];

endmodule
