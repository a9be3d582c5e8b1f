// Failure reporting, random numbers and register map of the testbench.
package tdr_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h02;
  localparam logic [7:0] ADDR_FILTER = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_DROPPED = 8'h05;
  localparam logic [7:0] ADDR_MON_CTRL = 8'h08;
  localparam logic [7:0] ADDR_MON_TEMP = 8'h09;
  localparam logic [7:0] ADDR_MON_STATUS = 8'h0A;
  localparam logic [7:0] ADDR_MON_LAMBDA = 8'h10;
  localparam logic [7:0] ADDR_MON_RAW = 8'h20;
  localparam logic [7:0] ADDR_MON_CORR = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h5444_5201;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0F00_8712;
  localparam logic [31:0] FILTER_RESET = 32'h0020_00E0;
  localparam logic [31:0] MON_TEMP_RESET = 32'h0000_1B1B;

  // RING STATUS
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam int STATUS_ERROR_BIT = 1;

  // FAILURES
  localparam int SHOWN_FAILURES = 200;

  int unsigned failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (failures == SHOWN_FAILURES + 1)
      $display("ERROR further failures are counted but not shown");
  endfunction

  // Failures that are counted but not printed, for long runs of one kind.
  function automatic void fail_quietly();
    failures++;
  endfunction

  // RANDOM NUMBERS
  // A local xorshift generator keeps every run repeatable whatever the
  // simulator does with its own random state.
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0)
      state = 32'h2545_F491;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_for(input int unsigned seed, input int unsigned stream);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h1234_5678;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

endpackage
