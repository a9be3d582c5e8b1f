// Valid/ready source that plays a stream file, four pixels a beat.
module tdr_stream_source #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 32768
) (
  input  logic clk,
  input  logic ready,
  output logic valid,
  output logic sof,
  output logic [WIDTH-1:0] data
);

  import tdr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // STATE
  logic [WIDTH+1:0] beats [DEPTH];  // {missing, sof, data}
  string name = "stream";
  int count = 0;
  int next = 0;                     // index of the beat on offer
  int limit = 0;                    // beats that may be offered
  int junk = 0;                     // beats without sof still to send ahead of the stream
  int tail = 0;                     // beats without sof offered after the stream
  bit stalls = 1'b0;
  int unsigned random_state = 1;
  int pause = 0;                    // cycles left in a long stall
  bit moved = 1'b0;
  longint cycle = 0;
  int transfers = 0;
  int junk_transfers = 0;
  int sof_transfers;
  longint first_sof_cycle;

  initial begin
    valid = 1'b0;
    sof = 1'b0;
    data = '0;
    sof_transfers = 0;
    first_sof_cycle = -1;
  end

  // CONTROL
  task automatic load(input string label, input string path, input int expected);
    int handle;
    name = label;
    count = 0;
    if (expected > DEPTH) begin
      fail($sformatf("%s: %0d beats do not fit the source depth %0d", name, expected, DEPTH));
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("%s: cannot open %s", name, path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = {1'b1, {(WIDTH + 1){1'b0}}};
    $readmemh(path, beats);
    for (int i = 0; i < expected; i++) begin
      if (beats[i][WIDTH+1]) begin
        fail($sformatf("%s: %s holds %0d beats, the counts say %0d", name, path, i, expected));
        return;
      end
    end
    if (expected > 0 && expected < DEPTH && !beats[expected][WIDTH+1])
      fail($sformatf("%s: %s holds more than the %0d beats the counts say", name, path, expected));
    count = expected;
  endtask

  task automatic configure(input bit random_stalls, input int unsigned seed);
    stalls = random_stalls;
    random_state = seed;
    pause = 0;
  endtask

  task automatic open(input int beats_allowed);
    limit = beats_allowed;
  endtask

  task automatic add_junk(input int beats_ahead);
    junk = beats_ahead;
  endtask

  task automatic add_tail(input int beats_after);
    tail = beats_after;
  endtask

  // Called at or after a core reset: the next offer is the first beat again.
  task automatic rewind();
    next = 0;
    junk = 0;
    moved = 1'b0;
    first_sof_cycle = -1;
    transfers = 0;
    junk_transfers = 0;
    sof_transfers = 0;
  endtask

  // TRANSFERS
  always @(posedge clk) begin
    cycle++;
    moved = valid && ready;
    if (moved) begin
      transfers++;
      if (junk > 0) begin
        junk--;
        junk_transfers++;
      end else if (next >= count) begin
        tail--;
      end else begin
        if (sof) begin
          sof_transfers++;
          if (first_sof_cycle < 0)
            first_sof_cycle = cycle;
        end
        next++;
      end
    end
  end

  // OFFER
  // Inputs change on the falling edge, away from the edge that samples them.
  // A beat on offer stays on offer until it is taken.
  always @(negedge clk) begin
    bit hold;
    bit offer;
    logic [127:0] noise;
    hold = valid && !moved;
    moved = 1'b0;
    if (hold) begin
      if (junk == 0 && next < count) begin
        sof = beats[next][WIDTH];
        data = beats[next][WIDTH-1:0];
      end
    end else begin
      offer = junk > 0 || (next < limit && next < count) || (next >= count && limit >= count && tail > 0);
      if (offer && stalls) begin
        if (pause > 0) begin
          pause--;
          offer = 1'b0;
        end else if (next_random(random_state) % 400 == 0) begin
          pause = 20 + int'(next_random(random_state) % 200);
          offer = 1'b0;
        end else begin
          offer = next_random(random_state) % 4 != 0;
        end
      end
      valid = offer;
      if (junk > 0 || (offer && next >= count)) begin
        for (int i = 0; i < 4; i++)
          noise[32*i +: 32] = next_random(random_state);
        sof = 1'b0;
        data = noise[WIDTH-1:0];
      end else if (next < count) begin
        sof = beats[next][WIDTH];
        data = beats[next][WIDTH-1:0];
      end else begin
        sof = 1'b0;
        data = '0;
      end
    end
  end

endmodule
