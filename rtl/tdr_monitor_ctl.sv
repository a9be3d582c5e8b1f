// Aging monitor controller: oscillator rounds and temperature correction.
module tdr_monitor_ctl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,

  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_hit,
  output logic [31:0] reg_rdata,

  output logic mon_enable,
  output logic mon_stress,
  output logic [2:0] mon_osc_sel,
  output logic mon_count_en,
  input  logic [15:0] mon_count,
  input  logic mon_count_valid
);

  // ADDRESSES
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_TEMP = 8'h09;
  localparam logic [7:0] ADDR_STATUS = 8'h0a;
  localparam logic [3:0] PAGE_LAMBDA = 4'h1;
  localparam logic [4:0] PAGE_RAW = 5'b00100;
  localparam logic [4:0] PAGE_CORR = 5'b00101;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    COUNT,
    SETTLE,
    MULTIPLY,
    ACCUMULATE,
    OFFSET,
    SATURATE
  } state_t;

  // CLOCK GATE
  logic gclk;
  logic busy;

  tdr_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || busy || reg_write),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // REGISTER WRITES
  logic ctrl_write;
  logic temp_write;
  logic lambda_write;
  logic ctrl_stress;
  logic ctrl_enable;
  logic [3:0] ctrl_exponent;
  logic signed [7:0] temp_now;
  logic signed [7:0] temp_ref;
  logic [15:0] lambda [16];

  assign ctrl_write = reg_write && reg_addr == ADDR_CTRL;
  assign temp_write = reg_write && reg_addr == ADDR_TEMP;
  assign lambda_write = reg_write && reg_addr[7:4] == PAGE_LAMBDA;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ctrl_stress <= 1'b0;
      ctrl_enable <= 1'b0;
      ctrl_exponent <= 4'd0;
    end else if (ctrl_write) begin
      ctrl_stress <= reg_wdata[1];
      ctrl_enable <= reg_wdata[2];
      ctrl_exponent <= reg_wdata[11:8];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      temp_now <= 8'sd27;
      temp_ref <= 8'sd27;
    end else if (temp_write) begin
      temp_now <= reg_wdata[7:0];
      temp_ref <= reg_wdata[15:8];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        lambda[i] <= 16'd0;
      end else if (lambda_write && reg_addr[3:0] == 4'(i)) begin
        lambda[i] <= reg_wdata[15:0];
      end
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:16];

  // ROUND START
  // The new ENABLE of the same write counts, and MEASURE during a round is
  // ignored.
  logic round_start;
  logic round_abort;
  logic [3:0] band;

  assign round_start = ctrl_write && reg_wdata[0] && reg_wdata[2] && !busy;

  // Clearing ENABLE abandons a round, because the monitor never presents a
  // count while disabled.
  assign round_abort = ctrl_write && !reg_wdata[2] && busy;

  always_comb begin
    band = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (temp_now >= 8'(40 + 5 * k)) begin
        band = 4'(k);
      end
    end
  end

  // SEQUENCE
  state_t state;
  logic [2:0] osc;
  logic [3:0] exponent;
  logic [3:0] band_q;
  logic signed [8:0] delta;
  logic [22:0] window;
  logic count_en_q;
  logic [15:0] count_q;
  logic count_valid_q;
  logic [15:0] raw [8];
  logic [15:0] corr [8];
  logic [15:0] raw_q;
  logic signed [15:0] lambda_q;
  logic signed [21:0] product_low;
  logic signed [19:0] product_high;
  logic signed [25:0] sum;
  logic signed [18:0] wide;
  logic [7:0] rounds;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= 16'd0;
      count_valid_q <= 1'b0;
    end else begin
      count_q <= mon_count;
      count_valid_q <= mon_count_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      osc <= 3'd0;
      exponent <= 4'd0;
      band_q <= 4'd0;
      delta <= 9'sd0;
      window <= 23'd0;
      count_en_q <= 1'b0;
      rounds <= 8'd0;
      raw_q <= 16'd0;
      lambda_q <= 16'sd0;
      product_low <= 22'sd0;
      product_high <= 20'sd0;
      sum <= 26'sd0;
      wide <= 19'sd0;
    end else if (round_abort) begin
      state <= IDLE;
      busy <= 1'b0;
      count_en_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (round_start) begin
            state <= SELECT;
            busy <= 1'b1;
            osc <= 3'd0;
            exponent <= reg_wdata[11:8];
            band_q <= band;
            delta <= 9'(temp_now) - 9'(temp_ref);
          end
        end
        SELECT: begin
          state <= COUNT;
          count_en_q <= 1'b1;
          window <= 23'((32'd256 << exponent) - 32'd1);
        end
        COUNT: begin
          if (window == 23'd0) begin
            state <= SETTLE;
            count_en_q <= 1'b0;
          end else begin
            window <= window - 23'd1;
          end
        end
        SETTLE: begin
          if (count_valid_q) begin
            state <= MULTIPLY;
            raw_q <= count_q;
            lambda_q <= lambda[band_q];
          end
        end
        MULTIPLY: begin
          state <= ACCUMULATE;
          product_low <= lambda_q * $signed({1'b0, delta[4:0]});
          product_high <= lambda_q * $signed(delta[8:5]);
        end
        ACCUMULATE: begin
          state <= OFFSET;
          sum <= (26'(product_high) <<< 5) + 26'(product_low) + 26'sd128;
        end
        OFFSET: begin
          state <= SATURATE;
          wide <= $signed({3'b000, raw_q}) + 19'(sum >>> 8);
        end
        SATURATE: begin
          if (osc == 3'd7) begin
            state <= IDLE;
            busy <= 1'b0;
            rounds <= rounds + 8'd1;
          end else begin
            state <= SELECT;
            osc <= osc + 3'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        raw[i] <= 16'd0;
        corr[i] <= 16'd0;
      end else if (!round_abort && 3'(i) == osc && state == SATURATE) begin
        // Both results of an oscillator change in one cycle, so that an
        // abandoned round never leaves a new count beside an old correction.
        raw[i] <= raw_q;
        if (wide < 19'sd0) begin
          corr[i] <= 16'd0;
        end else if (wide > 19'sd65535) begin
          corr[i] <= 16'hffff;
        end else begin
          corr[i] <= wide[15:0];
        end
      end
    end
  end

  // MONITOR INTERFACE
  logic mon_enable_q;
  logic mon_stress_q;
  logic stress_next;
  logic busy_next;

  always_comb begin
    stress_next = ctrl_stress;
    busy_next = busy;
    if (ctrl_write) begin
      stress_next = reg_wdata[1];
    end
    if (round_start) begin
      busy_next = 1'b1;
    end
    if (round_abort) begin
      busy_next = 1'b0;
    end
    if (state == SATURATE && osc == 3'd7) begin
      busy_next = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      mon_enable_q <= 1'b0;
      mon_stress_q <= 1'b0;
    end else begin
      mon_enable_q <= ctrl_write ? reg_wdata[2] : ctrl_enable;
      mon_stress_q <= stress_next && !busy_next;
    end
  end

  // Shift mode holds every monitor input low.
  assign mon_enable = mon_enable_q && !test_mode;
  assign mon_stress = mon_stress_q && !test_mode;
  assign mon_osc_sel = test_mode ? 3'd0 : osc;
  assign mon_count_en = count_en_q && !test_mode;

  // REGISTER READS
  always_comb begin
    reg_hit = 1'b1;
    reg_rdata = 32'd0;
    if (reg_addr == ADDR_CTRL) begin
      reg_rdata = {20'd0, ctrl_exponent, 5'd0, ctrl_enable, ctrl_stress, busy};
    end else if (reg_addr == ADDR_TEMP) begin
      reg_rdata = {16'd0, temp_ref, temp_now};
    end else if (reg_addr == ADDR_STATUS) begin
      reg_rdata = {16'd0, rounds, 7'd0, busy};
    end else if (reg_addr[7:4] == PAGE_LAMBDA) begin
      reg_rdata = {16'd0, lambda[reg_addr[3:0]]};
    end else if (reg_addr[7:3] == PAGE_RAW) begin
      reg_rdata = {16'd0, raw[reg_addr[2:0]]};
    end else if (reg_addr[7:3] == PAGE_CORR) begin
      reg_rdata = {16'd0, corr[reg_addr[2:0]]};
    end else begin
      reg_hit = 1'b0;
    end
  end

endmodule
