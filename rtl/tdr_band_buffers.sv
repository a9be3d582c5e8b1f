// Band buffers: two halves of four banks, written by phase A and read by phase B.
module tdr_band_buffers
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic a_half,
  input  logic [1:0][BAND_BANKS-1:0] a_ce,        // per half
  input  logic a_we,
  input  logic [7:0] a_addr,
  input  logic [BAND_BANKS-1:0] a_load,           // bank's write data loads in this cycle
  input  logic [BAND_BANKS-1:0][4:0] a_keep,      // rows kept from the read of two cycles before
  input  logic [BAND_BANKS-1:0][255:0] a_fresh,   // new rows in place, zero elsewhere
  input  logic b_ce,
  input  logic b_half,
  input  logic [1:0] b_bank,
  input  logic [7:0] b_addr,
  output logic [255:0] b_rdata,                   // BAND_READ_LATENCY cycles after the read
  input  logic [1:0] b_half_busy
);

  typedef struct packed {
    logic ce;
    logic half;
    logic [1:0] bank;
    logic [7:0] addr;
  } band_read_t;

  logic [1:0][BAND_BANKS-1:0][255:0] rdata;
  band_read_t [BAND_BANKS-1:0] read_at;          // phase B's read as it reaches each bank
  logic [BAND_BANKS-1:0][255:0] chain;           // read word leaving each bank's stage
  logic [1:0][BAND_BANKS-1:0] b_sel;
  logic [1:0] a_active;
  logic [1:0] a_active_1;
  logic [1:0] b_active;
  logic [1:0] b_active_1;
  logic a_half_1;
  logic a_half_2;
  logic [BAND_BANKS-1:0][255:0] a_wdata;

  // READ CONTROL CHAIN
  // Bank b sees phase B's read b cycles late, so that its word joins the
  // select chain just as the words of the banks before it pass by.
  assign read_at[0] = '{ce: b_ce, half: b_half, bank: b_bank, addr: b_addr};

  for (genvar bank = 1; bank < BAND_BANKS; bank++) begin : g_read_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        read_at[bank] <= '0;
      end else begin
        read_at[bank] <= read_at[bank-1];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_read_sel
    for (genvar bank = 0; bank < BAND_BANKS; bank++) begin : g_bank
      assign b_sel[half][bank] = read_at[bank].ce && read_at[bank].half == 1'(half) && read_at[bank].bank == 2'(bank);
    end
  end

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

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic gclk;

    assign a_active[half] = a_ce[half] != '0;
    assign b_active[half] = b_sel[half] != '0;

    tdr_clock_gate u_gate (
      .clk     (clk),
      .enable  (a_active[half] | a_active_1[half] | b_active[half] | b_active_1[half] | b_half_busy[half]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Phase A owns a bank whenever it drives it; phase B never reads a half that is being written.
    for (genvar bank = 0; bank < BAND_BANKS; bank++) begin : g_bank
      logic a_sel;

      assign a_sel = a_ce[half][bank];

      tdr_sram_256x256 u_sram (
        .clk     (gclk),
        .scan_en (scan_en),
        .ce      (a_sel | b_sel[half][bank]),
        .we      (a_sel & a_we),
        .addr    (a_sel ? a_addr : read_at[bank].addr),
        .wdata   (a_wdata[bank]),
        .rdata   (rdata[half][bank])
      );

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(a_sel && b_sel[half][bank])) else $error("phase B read meets a phase A access in half %0d bank %0d", half, bank);
        end
      end
    end

    // Phase A keeps off a half while phase B holds it or a read of it is still on its way
    // along the banks, and phase B reads only a half that it holds.
    logic b_pending;

    always_comb begin
      b_pending = 1'b0;
      for (int bank = 0; bank < BAND_BANKS; bank++) begin
        b_pending = b_pending | (read_at[bank].ce && read_at[bank].half == 1'(half));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (a_ce[half] == '0 || !(b_half_busy[half] || b_pending)) else $error("phase A accesses half %0d while phase B holds it", half);
        assert (b_sel[half] == '0 || b_half_busy[half]) else $error("phase B reads half %0d without holding it", half);
      end
    end
  end

  // PHASE A MERGE
  // Phase A's read-modify-write closes at each bank's pins: the kept rows
  // come from the read register of the half read two cycles before, the
  // others from the writer's new word, so only the new word enters the
  // bank's channel and no phase A read data leaves it.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_half_1 <= 1'b0;
      a_half_2 <= 1'b0;
    end else begin
      a_half_1 <= a_half;
      a_half_2 <= a_half_1;
    end
  end

  for (genvar bank = 0; bank < BAND_BANKS; bank++) begin : g_merge
    logic [255:0] keep_bits;
    logic wdata_rst;

    for (genvar bit_i = 0; bit_i < 256; bit_i++) begin : g_bit
      if (bit_i < 5 * BAND_PIXEL_BITS) begin : g_row
        assign keep_bits[bit_i] = a_keep[bank][bit_i / BAND_PIXEL_BITS];
      end else begin : g_pad
        assign keep_bits[bit_i] = 1'b0;
      end
    end

    // Each bank's write data resets from a local copy of rst, because a
    // shared reset tree and the load enables met late at all of them.
    always_ff @(posedge clk) begin
      wdata_rst <= rst;
    end

    always_ff @(posedge clk) begin
      if (wdata_rst) begin
        a_wdata[bank] <= '0;
      end else if (a_load[bank]) begin
        a_wdata[bank] <= (keep_bits & rdata[a_half_2][bank]) | (~keep_bits & a_fresh[bank]);
      end
    end
  end

  // PHASE B READ SELECT
  // Each bank's two halves meet in a pair word at their pins, in the channel
  // between them; the pair word is kept, so that synthesis does not fold the
  // choice of half into the stage below. Each bank's stage, in the band foot
  // below the channel, registers either the pair word or the word of the
  // stage before, so no point gathers more than one pair and one read word
  // leaves each channel. A stage's clock runs only while a read passes it.
  for (genvar bank = 0; bank < BAND_BANKS; bank++) begin : g_select
    (* keep *) logic [255:0] pair_word;
    logic hit_1;
    logic hit_2;
    logic half_1;
    logic half_2;
    logic load;
    logic stage_gclk;

    always_ff @(posedge clk) begin
      if (rst) begin
        hit_1 <= 1'b0;
        hit_2 <= 1'b0;
        half_1 <= 1'b0;
        half_2 <= 1'b0;
      end else begin
        hit_1 <= b_sel[0][bank] | b_sel[1][bank];
        hit_2 <= hit_1;
        half_1 <= read_at[bank].half;
        half_2 <= half_1;
      end
    end

    assign pair_word = rdata[half_2][bank];

    tdr_clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (stage_gclk)
    );

    if (bank == 0) begin : g_first
      assign load = hit_2;

      always_ff @(posedge stage_gclk) begin
        chain[bank] <= pair_word;
      end
    end else begin : g_next
      logic valid_1;
      logic valid_2;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_1 <= 1'b0;
          valid_2 <= 1'b0;
        end else begin
          valid_1 <= read_at[bank].ce;
          valid_2 <= valid_1;
        end
      end

      assign load = valid_2;

      always_ff @(posedge stage_gclk) begin
        chain[bank] <= hit_2 ? pair_word : chain[bank-1];
      end
    end
  end

  assign b_rdata = chain[BAND_BANKS-1];

endmodule
