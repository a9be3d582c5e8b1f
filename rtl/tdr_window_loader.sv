// Window loader: places previous-frame beats into every lane's write queues.
module tdr_window_loader
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic beat_valid,
  input  logic [75:0] beat_data,
  output logic beat_take,
  input  logic [15:0] win_keep_seq,
  input  logic [LANES-1:0][WINDOW_BANKS-1:0] queue_full,
  input  logic [LANES-1:0][WINDOW_BANKS-1:0] marker_written,
  output logic [WINDOW_BANKS-1:0] push,
  output logic [10:0] push_addr,
  output logic [37:0] push_word_even,        // word for banks 0 and 2
  output logic [37:0] push_word_odd,         // word for banks 1 and 3
  output logic push_marker,                  // last word of the line in its bank
  output logic [15:0] win_lines_loaded
);

  localparam int LAST_BEAT = PREV_BEATS_PER_LINE - 1;
  localparam int LAST_SLOT_ADDR = (WINDOW_LINES - 1) * WINDOW_WORDS_PER_BANK;

  logic [15:0] line;                         // sequence number from frame start
  logic [15:0] line_next;                    // line + 1, a cycle late
  logic [6:0] beat;
  logic [10:0] slot_addr;                    // (line mod 48) * 40

  // ACCEPT
  // Beat j of line n writes word 2j to bank (2j + n) mod 4 and word 2j+1 to
  // the next bank, and must fit in both queues of every lane at once. The
  // room for the beat in hand is registered, so that the take is a gate
  // behind registers. Consecutive beats of a line write disjoint bank pairs,
  // and across a line end no bank is written by three takes in a row, so
  // the room register and the push register leave at most two pushes
  // unseen by a queue's fill, which its full flag covers.
  logic [1:0] first_bank;                    // bank of word 2j
  logic [1:0] first_bank_next;
  logic room;
  logic keep_ok;                             // line < keep_limit

  always_comb begin
    first_bank_next = first_bank;
    if (frame_start) begin
      first_bank_next = '0;
    end else if (beat_take) begin
      first_bank_next = first_bank + (beat == 7'(LAST_BEAT) ? 2'd3 : 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (queue_full[l][first_bank_next] || queue_full[l][first_bank_next + 2'd1]) room <= 1'b0;
      end
    end
  end

  assign beat_take = beat_valid && keep_ok && room;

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
      push_word_even <= '0;
      push_word_odd <= '0;
      push_marker <= 1'b0;
    end else begin
      for (int b = 0; b < WINDOW_BANKS; b++) begin
        push[b] <= beat_take && (2'(b) == first_bank || 2'(b) == first_bank + 2'd1);
      end
      push_addr <= slot_addr + 11'(beat[6:1]);
      push_word_even <= first_bank[0] ? beat_data[75:38] : beat_data[37:0];
      push_word_odd <= first_bank[0] ? beat_data[37:0] : beat_data[75:38];
      push_marker <= beat >= 7'(LAST_BEAT - 1);
    end
  end

  // LINE POSITION
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line <= '0;
      beat <= '0;
      first_bank <= '0;
      slot_addr <= '0;
    end else if (beat_take) begin
      first_bank <= first_bank_next;
      if (beat == 7'(LAST_BEAT)) begin
        beat <= '0;
        line <= line_next;
        if (slot_addr == 11'(LAST_SLOT_ADDR)) begin
          slot_addr <= '0;
        end else begin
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
