// Window loader: places previous-frame beats into every lane's write queues.
module tdr_window_loader
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic [11:0] width,
  input  logic [7:0] tiles,
  input  logic beat_valid,
  input  logic [75:0] beat_data,
  output logic beat_take,
  input  logic [15:0] win_keep_seq,
  input  logic [LANES-1:0][WINDOW_BANKS-1:0] queue_full,
  input  logic [LANES-1:0][WINDOW_BANKS-1:0] marker_written,
  output logic [WINDOW_BANKS-1:0] push,
  output logic [10:0] push_addr,
  output logic [37:0] push_low,              // window word 2j, pixels 0 and 1
  output logic [37:0] push_high,             // window word 2j+1, pixels 2 and 3
  output logic push_marker,                  // last word of the line, in every bank
  output logic [15:0] win_lines_loaded
);

  localparam int LAST_BEAT = PREV_BEATS_PER_LINE - 1;
  localparam int LAST_SLOT_ADDR = (WINDOW_LINES - 1) * WINDOW_WORDS_PER_BANK;

  logic [15:0] line;                         // sequence number from frame start
  logic [15:0] line_next;                    // line + 1, a cycle late
  logic [6:0] beat;
  logic [10:0] slot_addr;                    // (line mod 48) * 40
  logic [5:0] slot;                          // line mod 48
  logic [5:0] edge_slot;
  logic edge_pending;                        // edge word of the last line not yet pushed
  logic edge_push;

  // ACCEPT
  // Beat j writes banks 0 and 1 when j is even, banks 2 and 3 when odd, and
  // must fit in both queues of every lane at once. After a line's last beat
  // its edge word goes to all four banks before the next line's first beat.
  // The room of each bank comes from a register, so that the take is a gate
  // behind registers. No bank gets more than two of any three consecutive
  // pushes, so the register and the push register leave at most two pushes
  // unseen by a queue's fill, which its full flag covers. A queue can then
  // fill to its depth.
  logic [WINDOW_BANKS-1:0] room;
  logic keep_ok;                             // line < keep_limit

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '0;
    end else begin
      room <= '1;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < WINDOW_BANKS; b++) begin
          if (queue_full[l][b]) room[b] <= 1'b0;
        end
      end
    end
  end

  assign edge_push = edge_pending && &room;
  assign beat_take = beat_valid && keep_ok && !edge_pending && (beat[0] ? room[2] && room[3] : room[0] && room[1]);

  // EDGE WORD
  // A warp read clamped to the stripe's or the window's left or right edge
  // column reads a copy of that column's pixel at WINDOW_EDGE_BASE + slot, in any
  // bank, so that clamped pixels never keep one bank busy whatever lines
  // their flow names. The copy holds the left column in its low half and
  // the right one in its high half, as the warp's bounds give them for the
  // line's stripe: left at window column 48 in stripe 0 and 0 elsewhere,
  // right at min(W + 47 - 224s, 319).
  logic [11:0] stripe_row;                   // line within its stripe
  logic [11:0] stripe_last_row;              // H - 1
  logic first_stripe;
  logic [12:0] stripe_left;                  // 224s
  logic signed [14:0] right_full;            // W + 47 - 224s
  logic [8:0] right_column;
  logic [PIXEL_BITS-1:0] left_pixel;
  logic [PIXEL_BITS-1:0] right_pixel;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      stripe_row <= '0;
      first_stripe <= 1'b1;
      stripe_left <= '0;
    end else if (beat_take && beat == 7'(LAST_BEAT)) begin
      if (stripe_row == stripe_last_row) begin
        stripe_row <= '0;
        first_stripe <= 1'b0;
        stripe_left <= stripe_left + 13'(KEPT_COLS);
      end else begin
        stripe_row <= stripe_row + 12'd1;
      end
    end
  end

  // Settings hold for the whole frame, so the bounds follow them a cycle
  // late, long before a line's first beat.
  assign right_full = 15'(width) + 15'(WINDOW_LEFT - 1) - $signed({2'd0, stripe_left});

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_last_row <= '0;
      right_column <= '0;
    end else begin
      stripe_last_row <= {tiles - 8'd1, 4'd15};
      if (right_full < 0) begin
        right_column <= '0;
      end else if (right_full > 15'(WINDOW_COLS - 1)) begin
        right_column <= 9'(WINDOW_COLS - 1);
      end else begin
        right_column <= right_full[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_pixel <= '0;
      right_pixel <= '0;
    end else if (beat_take) begin
      if (beat == (first_stripe ? 7'(WINDOW_LEFT / 4) : 7'd0)) begin
        left_pixel <= beat_data[PIXEL_BITS-1:0];
      end
      if (beat == 7'(right_column[8:2])) begin
        right_pixel <= beat_data[PIXEL_BITS*right_column[1:0] +: PIXEL_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      edge_pending <= 1'b0;
      edge_slot <= '0;
    end else if (beat_take && beat == 7'(LAST_BEAT)) begin
      edge_pending <= 1'b1;
      edge_slot <= slot;
    end else if (edge_push) begin
      edge_pending <= 1'b0;
    end
  end

  // KEEP BOUND
  // The bound and the test against it are registered, so that the take stays
  // a gate behind registers. The test looks at the line that the next cycle
  // will hold, so it is exact when the line advances; a rise of the keep line
  // shows two cycles late, which only delays a take.
  logic [16:0] keep_limit;                   // win_keep_seq + WINDOW_LINES

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      keep_limit <= 17'(WINDOW_LINES);
      keep_ok <= 1'b1;
    end else begin
      keep_limit <= {1'b0, win_keep_seq} + 17'(WINDOW_LINES);
      if (beat_take && beat == 7'(LAST_BEAT)) begin
        keep_ok <= {1'b0, line_next} < keep_limit;
      end else begin
        keep_ok <= {1'b0, line} < keep_limit;
      end
    end
  end

  // PUSH REGISTERS
  // The queues sit in the warp strips, far from here, so the push reaches
  // them from registers a cycle after the beat is taken. The queues report
  // full one entry early to leave room for it.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      push <= '0;
      push_addr <= '0;
      push_low <= '0;
      push_high <= '0;
      push_marker <= 1'b0;
    end else if (edge_push) begin
      push <= '1;
      push_addr <= 11'(WINDOW_EDGE_BASE) + 11'(edge_slot);
      push_low <= {right_pixel, left_pixel};
      push_high <= {right_pixel, left_pixel};
      push_marker <= 1'b1;
    end else begin
      push[0] <= beat_take && !beat[0];
      push[1] <= beat_take && !beat[0];
      push[2] <= beat_take && beat[0];
      push[3] <= beat_take && beat[0];
      push_addr <= slot_addr + 11'(beat[6:1]);
      push_low <= beat_data[37:0];
      push_high <= beat_data[75:38];
      push_marker <= 1'b0;
    end
  end

  // LINE POSITION
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line <= '0;
      beat <= '0;
      slot <= '0;
      slot_addr <= '0;
    end else if (beat_take) begin
      if (beat == 7'(LAST_BEAT)) begin
        beat <= '0;
        line <= line_next;
        if (slot_addr == 11'(LAST_SLOT_ADDR)) begin
          slot <= '0;
          slot_addr <= '0;
        end else begin
          slot <= slot + 6'd1;
          slot_addr <= slot_addr + 11'(WINDOW_WORDS_PER_BANK);
        end
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  // A line lasts 80 beats, so its successor may lag it by a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_next <= '0;
    end else begin
      line_next <= line + 16'd1;
    end
  end

  // LINES LOADED
  // A line is complete once every queue has written its last word of that
  // line. The next line's last words cannot enter any queue before then, so
  // one flag per queue is enough.
  // Completions are a line of pushes apart, so the count loads a successor
  // that was formed a cycle before.
  logic [LANES-1:0][WINDOW_BANKS-1:0] line_written;
  logic [15:0] loaded_next;                  // win_lines_loaded + 1, a cycle late

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line_written <= '0;
      win_lines_loaded <= '0;
    end else if (&line_written) begin
      line_written <= marker_written;
      win_lines_loaded <= loaded_next;
    end else begin
      line_written <= line_written | marker_written;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_next <= '0;
    end else begin
      loaded_next <= win_lines_loaded + 16'd1;
    end
  end

endmodule
