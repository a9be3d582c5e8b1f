// Band buffers: two halves of four banks, written by phase A and read by phase B.
module tdr_band_buffers (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic a_half,
  input  logic [1:0][3:0] a_ce,         // per half
  input  logic a_we,
  input  logic [7:0] a_addr,
  input  logic [3:0][255:0] a_wdata,
  output logic [3:0][255:0] a_rdata,    // banks of a_half, two cycles after the read
  input  logic b_ce,
  input  logic b_half,
  input  logic [1:0] b_bank,
  input  logic [7:0] b_addr,
  output logic [255:0] b_rdata,         // three cycles after the read
  input  logic [1:0] b_half_busy
);

  logic [1:0][3:0][255:0] rdata;
  logic [1:0] a_active;
  logic [1:0] a_active_1;
  logic [1:0] b_active;
  logic [1:0] b_active_1;
  logic a_half_1;
  logic a_half_2;
  logic b_half_1;
  logic b_half_2;
  logic [1:0] b_bank_1;
  logic [1:0] b_bank_2;

  // CLOCK GATES
  // A half's clock also runs in the cycle after each access, for its read register.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_active_1 <= '0;
      b_active_1 <= '0;
    end else begin
      a_active_1 <= a_active;
      b_active_1 <= b_active;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic gclk;

    assign a_active[h] = a_ce[h] != '0;
    assign b_active[h] = b_ce && (b_half == 1'(h));

    tdr_clock_gate u_gate (
      .clk     (clk),
      .enable  (a_active[h] | a_active_1[h] | b_active[h] | b_active_1[h] | b_half_busy[h]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Phase A owns a bank whenever it drives it; phase B never reads a half that is being written.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic a_sel;
      logic b_sel;

      assign a_sel = a_ce[h][b];
      assign b_sel = b_ce && (b_half == 1'(h)) && (b_bank == 2'(b));

      tdr_sram_256x256 u_sram (
        .clk     (gclk),
        .scan_en (scan_en),
        .ce      (a_sel | b_sel),
        .we      (a_sel & a_we),
        .addr    (a_sel ? a_addr : b_addr),
        .wdata   (a_wdata[b]),
        .rdata   (rdata[h][b])
      );
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      a_half_1 <= 1'b0;
      a_half_2 <= 1'b0;
      b_half_1 <= 1'b0;
      b_half_2 <= 1'b0;
      b_bank_1 <= '0;
      b_bank_2 <= '0;
    end else begin
      a_half_1 <= a_half;
      a_half_2 <= a_half_1;
      b_half_1 <= b_half;
      b_half_2 <= b_half_1;
      b_bank_1 <= b_bank;
      b_bank_2 <= b_bank_1;
    end
  end

  assign a_rdata = rdata[a_half_2];

  // Phase B's word comes from any of the eight macros along the north edge,
  // so it is registered once more after the select, before the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= rdata[b_half_2][b_bank_2];
    end
  end

endmodule
