// One bank of a lane's window copy with its write queue behind the warp reads.
module tdr_window_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [10:0] push_addr,
  input  logic [37:0] push_word,
  input  logic push_marker,
  output logic queue_full,
  output logic marker_written,
  input  logic read,
  input  logic [10:0] read_addr,
  output logic [38:0] rdata
);

  // WRITE QUEUE
  logic [49:0] head;
  logic [2:0] count;
  logic write;

  // Up to two pushes may be on their way from the loader.
  assign queue_full = count >= 3'd3;

  tdr_write_queue #(
    .WIDTH (50),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data ({push_marker, push_addr, push_word}),
    .pop       (write),
    .head      (head),
    .count     (count)
  );

  // ARBITER
  // The warp read always wins, because its slot cannot wait.
  assign write = count != '0 && !read;
  assign marker_written = write && head[49];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !write && count == 3'd4)) else $error("window write queue overflow");
    end
  end

  // MACRO INPUTS
  // The access is registered beside the macro, because the lane's address
  // register sits with the lane logic, far from the warp strips. Reads and
  // writes keep their order through this register.
  logic access;
  logic access_write;
  logic [10:0] access_addr;
  logic [37:0] access_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_word <= '0;
    end else begin
      access <= read || write;
      access_write <= write;
      access_addr <= read ? read_addr : head[48:38];
      access_word <= head[37:0];
    end
  end

  tdr_sram_2048x39 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (access),
    .we      (access_write),
    .addr    (access_addr),
    .wdata   ({1'b0, access_word}),
    .rdata   (rdata)
  );

endmodule
