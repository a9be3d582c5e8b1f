// Output sink that compares every beat and tag in order with the expected stream.
module tdr_out_checker #(
  parameter int DEPTH = 32768
) (
  input  logic clk,
  input  logic valid,
  output logic ready,
  input  logic [75:0] data,
  input  logic [21:0] tag
);

  import tdr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_MISMATCHES = 20;

  // STATE
  logic [98:0] expected [DEPTH];    // {missing, tag, data}
  longint beat_cycle [DEPTH];
  int count = 0;
  int index = 0;                    // next expected beat
  int mismatches = 0;
  bit armed = 1'b0;
  bit stalls = 1'b0;
  int unsigned random_state = 1;
  int pause = 0;
  longint cycle = 0;
  longint progress_cycle = 0;       // last beat, or last restart

  initial begin
    ready = 1'b1;
  end

  // CONTROL
  task automatic load(input string path, input int expected_beats);
    int handle;
    count = 0;
    if (expected_beats > DEPTH) begin
      fail($sformatf("out: %0d beats do not fit the checker depth %0d", expected_beats, DEPTH));
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("out: cannot open %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = {1'b1, 98'b0};
    $readmemh(path, expected);
    for (int i = 0; i < expected_beats; i++) begin
      if (expected[i][98]) begin
        fail($sformatf("out: %s holds %0d beats, the counts say %0d", path, i, expected_beats));
        return;
      end
    end
    if (expected_beats > 0 && expected_beats < DEPTH && !expected[expected_beats][98])
      fail($sformatf("out: %s holds more than the %0d beats the counts say", path, expected_beats));
    count = expected_beats;
  endtask

  task automatic configure(input bit random_stalls, input int unsigned seed);
    stalls = random_stalls;
    random_state = seed;
    pause = 0;
  endtask

  task automatic restart();
    index = 0;
    progress_cycle = cycle;
  endtask

  // CHECK
  always @(posedge clk) begin
    cycle++;
    if (armed && valid && ready) begin
      if (index >= count) begin
        fail($sformatf("out beat %0d: not expected, only %0d beats (got tag %h data %h)",
                       index, count, tag, data));
      end else if ({tag, data} !== expected[index][97:0]) begin
        mismatches++;
        if (mismatches > SHOWN_MISMATCHES)
          fail_quietly();
        else
          fail($sformatf("out beat %0d (row %0d, column %0d): expected tag %h data %h, got tag %h data %h",
                       index, expected[index][97:86], 4 * expected[index][85:76],
                       expected[index][97:76], expected[index][75:0], tag, data));
      end
      if (index < DEPTH)
        beat_cycle[index] = cycle;
      index++;
      progress_cycle = cycle;
    end
  end

  // READY
  always @(negedge clk) begin
    if (!stalls) begin
      ready = 1'b1;
    end else if (pause > 0) begin
      pause--;
      ready = 1'b0;
    end else if (next_random(random_state) % 300 == 0) begin
      pause = 50 + int'(next_random(random_state) % 400);
      ready = 1'b0;
    end else begin
      ready = next_random(random_state) % 3 != 0;
    end
  end

endmodule
