// Previous-frame port: frame alignment, drop count and a small beat buffer.
module tdr_prev_input
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [4:0] stripes,
  input  logic [7:0] tiles,
  input  logic first_frame,
  input  logic frame_start,
  input  logic frame_active,
  input  logic prev_valid,
  input  logic prev_sof,
  input  logic [75:0] prev_data,
  output logic prev_ready_q,
  output logic [15:0] prev_dropped,
  output logic beat_valid,
  output logic [75:0] beat_data,
  input  logic beat_take
);

  localparam int BUFFER_DEPTH = 2;
  localparam int LAST_BEAT = PREV_BEATS_PER_LINE - 1;

  // FRAME SIZE
  // Two stages, product then decrement. The settings hold for the whole
  // frame, and the last line is compared only at the end of the stream.
  logic [11:0] tile_count;
  logic [15:0] last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= '0;
      last_line <= '0;
    end else begin
      tile_count <= 12'(stripes) * 12'(tiles);
      last_line <= {tile_count, 4'd0} - 16'd1;
    end
  end

  // PIN SIDE
  // prev_valid reaches the counters only as a select: the next values and
  // the end-of-line and end-of-frame tests are kept in registers, and the
  // line advances a cycle after its last beat, from a registered event.
  logic transfer;
  logic counted;
  logic started;
  logic done;
  logic at_last;
  logic [15:0] line;
  logic [6:0] beat;
  logic beat_at_end;                         // beat is the line's last
  logic line_at_end;                         // line is the frame's last
  logic line_done;                           // the line's last beat was counted
  logic [15:0] line_next;                    // line + 1, a cycle late
  logic [6:0] beat_next;

  assign transfer = prev_valid && prev_ready_q;
  assign counted = transfer && (started || prev_sof);
  assign at_last = line_at_end && beat_at_end;
  assign beat_next = beat_at_end ? '0 : beat + 7'd1;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      started <= 1'b0;
      done <= 1'b0;
      beat <= '0;
      beat_at_end <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_done <= counted && beat_at_end;
      if (counted) begin
        started <= 1'b1;
        done <= done || at_last;
        beat <= beat_next;
        beat_at_end <= beat == 7'(LAST_BEAT - 1);
      end
    end
  end

  // LINE
  // A line lasts 80 beats, so the line and its tests may lag by two cycles.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line <= '0;
    end else if (line_done) begin
      line <= line_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_at_end <= 1'b0;
      line_next <= '0;
    end else begin
      line_at_end <= line == last_line;
      line_next <= line + 16'd1;
    end
  end

  // PORT REGISTER
  logic port_valid;
  logic [75:0] port_data;
  logic port_move;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= counted || (port_valid && !port_move);
      if (transfer) begin
        port_data <= prev_data;
      end
    end
  end

  // BEAT BUFFER
  logic [$clog2(BUFFER_DEPTH):0] buffer_count;

  assign port_move = port_valid && buffer_count != 2'(BUFFER_DEPTH);
  assign beat_valid = buffer_count != '0;

  tdr_write_queue #(
    .WIDTH (76),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst || frame_start),
    .push      (port_move),
    .push_data (port_data),
    .pop       (beat_take),
    .head      (beat_data),
    .count     (buffer_count)
  );

  // READY
  // Ready for the next cycle assumes a transfer in this one, so the port
  // register always finds room when the next beat arrives.
  logic [2:0] occupancy;
  logic room;

  assign occupancy = 3'(port_valid) + 3'(buffer_count) + 3'(prev_ready_q) - 3'(beat_take);
  assign room = occupancy <= 3'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_ready_q <= 1'b0;
    end else begin
      prev_ready_q <= frame_active && !frame_start && !first_frame && !done && !(counted && at_last) && room;
    end
  end

  // DROP COUNT
  logic dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
      prev_dropped <= '0;
    end else begin
      dropped <= transfer && !counted;
      if (dropped && prev_dropped != 16'hffff) begin
        prev_dropped <= prev_dropped + 16'd1;
      end
    end
  end

endmodule
