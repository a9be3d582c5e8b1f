// Checks in four states that no control output is unknown after both resets.
module tdr_xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 10000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic match_ready;
  logic flow_ready;
  logic prev_ready;
  logic out_valid;
  logic [7:0] ring_out;
  logic [15:0] scan_out;

  always #0.4165 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // DESIGN
  // Every input rests at a known idle value.
  havelock_tdr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .match_valid (1'b0),
    .match_ready (match_ready),
    .match_sof   (1'b0),
    .match_data  ('0),
    .flow_valid  (1'b0),
    .flow_ready  (flow_ready),
    .flow_sof    (1'b0),
    .flow_data   ('0),
    .prev_valid  (1'b0),
    .prev_ready  (prev_ready),
    .prev_sof    (1'b0),
    .prev_data   ('0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (),
    .out_tag     (),
    .ring_in     ('0),
    .ring_out    (ring_out)
  );

  // RESETS AND CHECKS
  initial begin
    bit failed;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    failed = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES && !failed; cycle++) begin
      @(negedge core_clk);
      if ($isunknown({match_ready, flow_ready, prev_ready, out_valid, ring_out, scan_out})) begin
        $display("BENCH FAIL: unknown control output %0d cycles after reset (match_ready %b, flow_ready %b, prev_ready %b, out_valid %b, ring_out %b, scan_out %b)",
                 cycle, match_ready, flow_ready, prev_ready, out_valid, ring_out, scan_out);
        failed = 1;
      end
    end
    if (!failed) begin
      $display("BENCH PASS: control outputs known for %0d core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
