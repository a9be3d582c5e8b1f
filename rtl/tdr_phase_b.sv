// Phase B: band reads, up pass and divide per lane, and the refined output port.
module tdr_phase_b
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  settings_t settings,
  input  logic tile_done,
  input  group_meta_t tile_meta,
  output logic [1:0] half_free,
  output logic [1:0] half_busy,
  output logic b_ce,
  output logic b_half,
  output logic [1:0] b_bank,
  output logic [7:0] b_addr,
  input  logic [255:0] b_rdata,
  output logic out_valid_q,
  input  logic out_ready,
  output logic [75:0] out_data,
  output logic [21:0] out_tag,
  output logic frame_done
);

  localparam int STRIP_COLS = 2 * UP_LANES;
  localparam int STRIP_BEATS = KEPT_ROWS;
  localparam int QUEUE_BEATS = 2 * STRIP_BEATS + 4; // two strips, and the band read chain's 3 cycles
  localparam int CAPTURE_STAGE = BAND_READ_LATENCY + 1;  // band read issued at stage 0 returns here
  localparam int PIXEL_STAGE = CAPTURE_STAGE + 21;        // lane pixel out
  localparam int LINE_STAGES = 2 * (UP_LANES - 1) + CAPTURE_STAGE + 1;
  localparam int RELEASE_STAGES = 2 * UP_LANES;

  typedef struct packed {
    logic half;
    logic last;
    logic [4:0] stripe;
    logic [7:0] tile;
  } tile_entry_t;

  typedef struct packed {
    logic valid;
    logic parity;                            // which column of the lane's pair
    logic top;                               // tile row 19
    logic out;                               // tile rows 17 to 2
    logic half;
    logic [1:0] bank;
    logic [2:0] slot;                        // tile row mod 5
    logic [7:0] base;                        // kept column of the strip
  } step_t;

  // TILE QUEUE
  tile_entry_t queue [2];
  logic [1:0] queue_count;
  tile_entry_t arriving;
  logic load;

  assign arriving = '{half: tile_meta.half, last: tile_meta.last_tile, stripe: tile_meta.stripe, tile: tile_meta.tile};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_count <= '0;
    end else begin
      case ({tile_done, load})
        2'b10: begin
          if (queue_count == 2'd0) queue[0] <= arriving;
          else queue[1] <= arriving;
          queue_count <= queue_count + 1'b1;
        end
        2'b01: begin
          queue[0] <= queue[1];
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue[0] <= arriving;
          end else begin
            queue[0] <= queue[1];
            queue[1] <= arriving;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && tile_done) begin
      assert (half_free[tile_meta.half]) else $error("tile_done for a half that is not free");
      assert (queue_count != 2'd2 || load) else $error("tile queue overflow");
    end
  end

  // STRIP SEQUENCER
  // A strip runs 36 steps on consecutive cycles, rows 19 down to 2 with each lane's two
  // columns interleaved. It starts only with credit for all its beats in the output queue,
  // held from its start until each beat leaves the port, so it never stalls once started.
  logic tile_active;
  tile_entry_t current;
  logic [7:0] strip_base;                    // kept column of the next strip
  logic [12:0] strip_column;                 // its frame column
  logic running;
  logic step_parity;
  logic [4:0] step_row;
  logic [1:0] step_bank;
  logic [2:0] step_slot;
  logic [7:0] step_base;
  logic step_half;
  logic [5:0] credits;
  logic more;
  logic room;
  logic last_step;
  logic start;
  logic finish;
  logic beat_sent;
  logic credit_back;                         // beat_sent, registered beside the counter
  logic pending_end;
  logic [RELEASE_STAGES-1:0] release_valid;
  logic [RELEASE_STAGES-1:0] release_half;

  assign more = strip_base < 8'(KEPT_COLS) && strip_column < {1'b0, settings.width};
  assign room = credits >= 6'(STRIP_BEATS);
  assign last_step = running && step_parity && step_row == 5'd2;
  assign start = tile_active && more && room && (!running || last_step);
  assign finish = tile_active && !more && !running;
  assign load = !tile_active && queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      current <= '0;
      strip_base <= '0;
      strip_column <= '0;
    end else if (load) begin
      tile_active <= 1'b1;
      current <= queue[0];
      strip_base <= '0;
      strip_column <= {queue[0].stripe, 8'd0} - {3'd0, queue[0].stripe, 5'd0};
    end else if (start) begin
      strip_base <= strip_base + 8'(STRIP_COLS);
      strip_column <= strip_column + 13'(STRIP_COLS);
    end else if (finish) begin
      tile_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step_parity <= 1'b0;
      step_row <= '0;
      step_bank <= '0;
      step_slot <= '0;
      step_base <= '0;
      step_half <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step_parity <= 1'b0;
      step_row <= 5'(TILE_ROWS - 1);
      step_bank <= 2'd3;
      step_slot <= 3'd4;
      step_base <= strip_base;
      step_half <= current.half;
    end else if (running) begin
      step_parity <= !step_parity;
      if (step_parity) begin
        step_row <= step_row - 1'b1;
        step_slot <= step_slot == 3'd0 ? 3'd4 : step_slot - 1'b1;
        if (step_slot == 3'd0) step_bank <= step_bank - 1'b1;
      end
      if (last_step) running <= 1'b0;
    end
  end

  // CREDITS AND FRAME END
  // The queue sits by the east edge, so its returned credit takes one more
  // register before the counter. A credit then comes back a cycle later,
  // which only delays a start.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= 1'b0;
      credits <= 6'(QUEUE_BEATS);
      pending_end <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      credit_back <= beat_sent;
      credits <= credits - (start ? 6'(STRIP_BEATS) : 6'd0) + (credit_back ? 6'd1 : 6'd0);
      frame_done <= 1'b0;
      if (finish && current.last) pending_end <= 1'b1;
      if (pending_end && credits == 6'(QUEUE_BEATS)) begin
        pending_end <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

  // HALVES
  // A half is released a few cycles after the tile's last strip, once the last lane's last
  // read has returned, because its clock gate follows half_busy. A strip's last reads are of
  // bank 0, which the band read chain does not delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
      release_half <= '0;
    end else begin
      release_valid <= {release_valid[RELEASE_STAGES-2:0], finish};
      release_half <= {release_half[RELEASE_STAGES-2:0], current.half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_free <= 2'b11;
      half_busy <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (tile_done && tile_meta.half == half[0]) half_free[half] <= 1'b0;
        if (release_valid[RELEASE_STAGES-1] && release_half[RELEASE_STAGES-1] == half[0]) begin
          half_free[half] <= 1'b1;
          half_busy[half] <= 1'b0;
        end
        if (load && queue[0].half == half[0]) half_busy[half] <= 1'b1;
      end
    end
  end

  // STEP LINE
  // Stage 0 is the sequencer. Lane l issues its reads at stage 2l and takes the band word at
  // stage 2l + CAPTURE_STAGE, so the lanes' reads never meet on the band port.
  step_t step_now;
  step_t [LINE_STAGES-1:1] line_delayed;
  step_t [LINE_STAGES-1:0] line;

  assign step_now = '{
    valid: running,
    parity: step_parity,
    top: step_row == 5'(TILE_ROWS - 1),
    out: step_row <= 5'(TILE_ROWS - 3),
    half: step_half,
    bank: step_bank,
    slot: step_slot,
    base: step_base
  };
  assign line = {line_delayed, step_now};

  always_ff @(posedge clk) begin
    if (rst) line_delayed <= '0;
    else line_delayed <= line[LINE_STAGES-2:0];
  end

  // BAND READS
  logic [UP_LANES-1:0] lane_read;
  logic read_any;
  logic read_half;
  logic [1:0] read_bank;
  logic [7:0] read_addr;

  always_comb begin
    read_half = 1'b0;
    read_bank = '0;
    read_addr = '0;
    for (int lane = 0; lane < UP_LANES; lane++) begin
      lane_read[lane] = line[2*lane].valid && line[2*lane].slot == 3'd4;
      if (lane_read[lane]) begin
        read_half = read_half | line[2*lane].half;
        read_bank = read_bank | line[2*lane].bank;
        read_addr = read_addr | (line[2*lane].base + 8'(2*lane) + {7'd0, line[2*lane].parity});
      end
    end
  end

  assign read_any = |lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ce <= 1'b0;
      b_half <= 1'b0;
      b_bank <= '0;
      b_addr <= '0;
    end else begin
      b_ce <= read_any;
      b_half <= read_half;
      b_bank <= read_bank;
      b_addr <= read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(lane_read)) else $error("band reads of two lanes meet");
    end
  end

  // LANES
  logic [UP_LANES-1:0][PIXEL_BITS-1:0] lane_pixel;

  for (genvar lane = 0; lane < UP_LANES; lane++) begin : g_lane
    localparam int STAGE = 2 * lane + CAPTURE_STAGE;

    tdr_up_lane u_lane (
      .clk(clk),
      .rst(rst),
      .capture(line[STAGE].valid && line[STAGE].slot == 3'd4),
      .parity(line[STAGE].parity),
      .top(line[STAGE].top),
      .slot(line[STAGE].slot),
      .band_word(b_rdata),
      .pixel(lane_pixel[lane])
    );
  end

  // PACKER TIMING
  // Rows 19 and 18 only seed the recurrence, so they carry no beat.
  logic [PIXEL_STAGE-1:0] out_valid_line;
  logic [PIXEL_STAGE-1:0] out_parity_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_line <= '0;
      out_parity_line <= '0;
    end else begin
      out_valid_line <= {out_valid_line[PIXEL_STAGE-2:0], line[2*(UP_LANES-1)].valid && line[2*(UP_LANES-1)].out};
      out_parity_line <= {out_parity_line[PIXEL_STAGE-2:0], line[2*(UP_LANES-1)].parity};
    end
  end

  logic beat_push;
  logic [75:0] beat_data;

  tdr_out_packer u_packer (
    .clk(clk),
    .rst(rst),
    .row_valid(out_valid_line[PIXEL_STAGE-1]),
    .parity(out_parity_line[PIXEL_STAGE-1]),
    .lane_pixel(lane_pixel),
    .beat_push(beat_push),
    .beat_data(beat_data)
  );

  // OUTPUT QUEUE
  tdr_out_queue #(
    .DEPTH(QUEUE_BEATS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .beat_push(beat_push),
    .beat_data(beat_data),
    .strip_push(start),
    .strip_tile(current.tile),
    .strip_column(strip_column[11:2]),
    .out_valid_q(out_valid_q),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .beat_sent(beat_sent)
  );

endmodule
