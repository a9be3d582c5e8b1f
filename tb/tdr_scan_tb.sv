// Shifts a known pattern through every scan chain of the placed netlist.
module tdr_scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKS = 256;
  localparam int SEARCH = 8;
  localparam int LONGEST = 16384;

  // One word a scan output: bit 24 inverted, bits 23:16 its scan input,
  // bits 15:0 the chain length in flops.
  logic [31:0] chain_table [CHAINS];
  int unsigned source [CHAINS];
  int unsigned length [CHAINS];
  logic inverted [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned first_error [CHAINS];
  logic [CHAINS-1:0] history [LONGEST];

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // DESIGN
  // Both clocks run in phase at 10 ns, and the functional inputs rest at 0.
  havelock_tdr dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .ring_clk    (clock),
    .ring_rst_n  (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .match_valid (1'b0),
    .match_ready (),
    .match_sof   (1'b0),
    .match_data  ('0),
    .flow_valid  (1'b0),
    .flow_ready  (),
    .flow_sof    (1'b0),
    .flow_data   ('0),
    .prev_valid  (1'b0),
    .prev_ready  (),
    .prev_sof    (1'b0),
    .prev_data   ('0),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .out_tag     (),
    .ring_in     ('0),
    .ring_out    ()
  );

  // PATTERN
  function automatic logic pattern(int unsigned chain, int unsigned cycle);
    logic [31:0] mixed;
    mixed = cycle * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h2545f491;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[31];
  endfunction

  // A failing chain is compared at nearby lengths and both polarities, to
  // tell a wrong count of stages from a broken chain.
  function automatic string matching(int chain);
    for (int offset = -SEARCH; offset <= SEARCH; offset++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int unsigned wrong;
        wrong = 0;
        for (int bit_index = 0; bit_index < CHECKS; bit_index++) begin
          if (history[length[chain] + offset + bit_index][chain] !== (pattern(source[chain], bit_index) ^ inverted[chain] ^ flip[0])) begin
            wrong++;
          end
        end
        if (wrong == 0) begin
          return $sformatf("; it matches at %0d cycles%s", int'(length[chain]) + offset, (inverted[chain] ^ flip[0]) ? ", inverted" : "");
        end
      end
    end
    return "; it matches no nearby length";
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so the bit
  // driven at cycle c is expected at cycle c + length.
  initial begin
    string path;
    int unsigned cycles;
    bit failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    chain_table = '{default: '0};
    $readmemh(path, chain_table);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 32'(chain_table[chain][15:0]);
      source[chain] = 32'(chain_table[chain][23:16]);
      inverted[chain] = chain_table[chain][24];
      errors[chain] = 0;
      if (length[chain] == 0) begin
        $fatal(1, "SCAN FAIL: %s gives no length for scan_out[%0d]", path, chain);
      end
      if (length[chain] + CHECKS + SEARCH > cycles) begin
        cycles = length[chain] + CHECKS + SEARCH;
      end
    end
    if (cycles > LONGEST) begin
      $fatal(1, "SCAN FAIL: chains longer than %0d flops", LONGEST - CHECKS - SEARCH);
    end

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      history[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKS) begin
          if (scan_out[chain] !== (pattern(source[chain], cycle - length[chain]) ^ inverted[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle - length[chain];
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d bits from scan_in[%0d] leave scan_out[%0d] after %0d cycles%s",
                 chain, CHECKS, source[chain], chain, length[chain], inverted[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], the first at bit %0d, for %0d cycles%s%s",
                 chain, errors[chain], CHECKS, chain, first_error[chain], length[chain], inverted[chain] ? ", inverted" : "",
                 matching(chain));
        failed = 1;
      end
    end
    $display("SCAN %s after %0d cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
