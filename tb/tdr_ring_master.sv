// Register ring master that sends frames, checks forwarded symbols and collects replies.
module tdr_ring_master #(
  parameter logic [5:0] NODE = 6'd9
) (
  input  logic ring_clk,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  import tdr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME = 10;
  localparam longint RETURN_DELAY = 3;  // falling edges from driving a symbol to seeing it on ring_out
  localparam longint HISTORY = 1024;
  localparam int SLOTS = 256;

  // SYMBOL HISTORY
  logic [8:0] pending [$];          // {replaced, symbol}
  logic [7:0] sent [HISTORY];
  bit replaced [HISTORY];
  logic [7:0] returned [HISTORY];
  longint tick;                     // falling edges so far
  int idle_run;
  int frame_left;
  int gap;
  bit checking;
  longint check_from;

  // FRAMES
  int posted;
  int started;
  int in_flight;
  longint start_tick [SLOTS];
  bit aborted [SLOTS];
  bit for_node [SLOTS];
  int accepted;                     // accesses to this node answered 0x01

  initial begin
    ring_in = 8'h00;
    tick = 0;
    idle_run = 1000;
    frame_left = 0;
    gap = 6;
    checking = 1'b0;
    check_from = 0;
    posted = 0;
    started = 0;
    in_flight = -1;
    accepted = 0;
    for (int i = 0; i < int'(HISTORY); i++) begin
      sent[i] = 8'h00;
      replaced[i] = 1'b0;
      returned[i] = 8'h00;
    end
    for (int i = 0; i < SLOTS; i++) begin
      start_tick[i] = -1;
      aborted[i] = 1'b0;
      for_node[i] = 1'b0;
    end
  end

  // TRANSMIT AND RETURN
  // The slave samples ring_in on the rising edge and forwards it two edges
  // later, so a symbol driven on a falling edge is back three falling edges on.
  always @(negedge ring_clk) begin
    logic [8:0] symbol;
    int slot;
    slot = int'(tick % HISTORY);
    returned[slot] = ring_out;
    if (checking && tick - RETURN_DELAY >= check_from) begin
      int origin;
      origin = int'((tick - RETURN_DELAY) % HISTORY);
      if (!replaced[origin] && ring_out !== sent[origin])
        fail($sformatf("ring: symbol %h sent at ring cycle %0d came back as %h",
                       sent[origin], tick - RETURN_DELAY, ring_out));
    end

    if (frame_left == 0 && pending.size() > 0 && idle_run >= gap) begin
      frame_left = FRAME;
      in_flight = started;
      start_tick[started % SLOTS] = tick;
      started++;
    end
    if (frame_left > 0) begin
      symbol = pending.pop_front();
      frame_left--;
      idle_run = 0;
    end else begin
      symbol = 9'h000;
      idle_run++;
    end
    ring_in = symbol[7:0];
    sent[slot] = symbol[7:0];
    replaced[slot] = symbol[8];
    tick++;
  end

  // CHECKING
  // Symbols driven from the next falling edge on are compared when they return.
  task automatic start_checking();
    check_from = tick + 1;
    checking = 1'b1;
  endtask

  task automatic stop_checking();
    checking = 1'b0;
  endtask

  task automatic set_gap(input int idles);
    gap = idles;
  endtask

  // The master is reset with the ring: the frame on the wire is cut and
  // queued frames are dropped.
  task automatic abort();
    if (in_flight >= 0 && frame_left > 0)
      aborted[in_flight % SLOTS] = 1'b1;
    frame_left = 0;
    while (pending.size() > 0) begin
      void'(pending.pop_front());
    end
    while (started < posted) begin
      aborted[started % SLOTS] = 1'b1;
      start_tick[started % SLOTS] = tick;
      started++;
    end
  endtask

  // ACCESSES
  task automatic post(input bit is_write, input logic [5:0] node, input logic [7:0] address,
                      input logic [31:0] value, output int id);
    logic [7:0] symbols [FRAME];
    bit mine;
    mine = node == NODE;
    symbols[0] = {1'b1, is_write, node};
    symbols[1] = address;
    symbols[2] = 8'h00;
    symbols[3] = 8'h00;
    symbols[4] = 8'h00;
    for (int i = 0; i < 4; i++)
      symbols[5 + i] = is_write ? value[8*i +: 8] : 8'h00;
    symbols[9] = 8'h00;
    id = posted;
    aborted[id % SLOTS] = 1'b0;
    for_node[id % SLOTS] = mine;
    start_tick[id % SLOTS] = -1;
    posted++;
    for (int i = 0; i < FRAME; i++) begin
      bit answer;
      answer = mine && (i == 9 || (!is_write && i >= 5));
      pending.push_back({answer, symbols[i]});
    end
  endtask

  function automatic longint frame_start(input int id);
    if (started <= id)
      return -1;
    return start_tick[id % SLOTS];
  endfunction

  task automatic collect(input int id, output logic [31:0] value, output logic [7:0] status,
                         output bit cut);
    longint first;
    wait (started > id);
    first = start_tick[id % SLOTS];
    wait (aborted[id % SLOTS] || tick >= first + longint'(FRAME) + RETURN_DELAY);
    cut = aborted[id % SLOTS];
    for (int i = 0; i < 4; i++)
      value[8*i +: 8] = returned[int'((first + 5 + longint'(i) + RETURN_DELAY) % HISTORY)];
    status = returned[int'((first + 9 + RETURN_DELAY) % HISTORY)];
    if (for_node[id % SLOTS] && !cut && status === STATUS_OK)
      accepted++;
  endtask

  task automatic access(input bit is_write, input logic [5:0] node, input logic [7:0] address,
                        input logic [31:0] value, output logic [31:0] read_value,
                        output logic [7:0] status);
    int id;
    bit cut;
    post(is_write, node, address, value, id);
    collect(id, read_value, status, cut);
    if (cut)
      fail($sformatf("ring: access to %h was cut", address));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] echo;
    logic [7:0] status;
    access(1'b1, NODE, address, value, echo, status);
    if (status !== STATUS_OK)
      fail($sformatf("ring: write of %h to %h gave status %h", value, address, status));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(1'b0, NODE, address, 32'h0, value, status);
    if (status !== STATUS_OK)
      fail($sformatf("ring: read of %h gave status %h", address, status));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected)
      fail($sformatf("ring: %s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_error(input bit is_write, input logic [7:0] address, input logic [31:0] value,
                              input string what);
    logic [31:0] read_value;
    logic [7:0] status;
    access(is_write, NODE, address, value, read_value, status);
    if (status[STATUS_ERROR_BIT] !== 1'b1 || status[7:2] !== 6'b0)
      fail($sformatf("ring: %s: %s of %h gave status %h, expected an error", what,
                     is_write ? "write" : "read", address, status));
    if (!is_write && read_value !== 32'h0)
      fail($sformatf("ring: %s: failed read of %h returned data %h, expected 0", what,
                     address, read_value));
  endtask

endmodule
