// Output beat queue in flops with the tag of each strip, feeding the registered output port.
module tdr_out_queue
  import tdr_pkg::*;
#(
  parameter int DEPTH = 2 * KEPT_ROWS,       // beats
  parameter int STRIPS = 4                   // strip tags
) (
  input  logic clk,
  input  logic rst,
  input  logic beat_push,
  input  logic [4*PIXEL_BITS-1:0] beat_data,
  input  logic strip_push,
  input  logic [7:0] strip_tile,
  input  logic [9:0] strip_column,           // frame column / 4 of the strip
  output logic out_valid_q,
  input  logic out_ready,
  output logic [4*PIXEL_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0] out_tag,
  output logic beat_sent                     // registered, the cycle after a transfer
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int STRIP_POINTER_BITS = $clog2(STRIPS);

  logic [4*PIXEL_BITS-1:0] beats [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;             // one-hot read pointer
  logic [POINTER_BITS:0] beat_count;

  logic [17:0] strips [STRIPS];
  logic [STRIP_POINTER_BITS-1:0] strip_write_pointer;
  logic [STRIP_POINTER_BITS-1:0] strip_read_pointer;
  logic [3:0] row_index;                     // beat of the head strip, tile row 17 first

  logic read;
  logic take;
  logic advance;
  logic [7:0] head_tile;
  logic [9:0] head_column;
  logic head_valid;
  logic [4*PIXEL_BITS-1:0] head_data;
  logic [TAG_BITS-1:0] head_tag;
  logic skid_valid;
  logic [4*PIXEL_BITS-1:0] skid_data;
  logic [TAG_BITS-1:0] skid_tag;

  // The queue's head is prefetched into a register, which passes its beat on
  // whenever the skid register is empty. out_ready thus only moves the output
  // register and the skid flag, never the pointers, and the output register
  // loads from registers alone, the skid beat first.
  assign take = head_valid && !skid_valid;
  assign read = beat_count != '0 && (!head_valid || take);
  assign advance = !out_valid_q || out_ready;
  assign {head_tile, head_column} = strips[strip_read_pointer];

  // The read pointer is kept one-hot, so the wide read below is an AND-OR
  // behind registers, with no decoder in front of its 76-bit fan-out.
  logic [4*PIXEL_BITS-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | ({4*PIXEL_BITS{read_select[entry]}} & beats[entry]);
    end
  end

  // BEAT STORE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < DEPTH; entry++) beats[entry] <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      beat_count <= '0;
    end else begin
      if (beat_push) begin
        beats[write_pointer] <= beat_data;
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (read) read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      beat_count <= beat_count + (POINTER_BITS+1)'(beat_push) - (POINTER_BITS+1)'(read);
    end
  end

  // STRIP TAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < STRIPS; entry++) strips[entry] <= '0;
      strip_write_pointer <= '0;
      strip_read_pointer <= '0;
      row_index <= '0;
    end else begin
      if (strip_push) begin
        strips[strip_write_pointer] <= {strip_tile, strip_column};
        strip_write_pointer <= strip_write_pointer + 1'b1;
      end
      if (read) begin
        row_index <= row_index + 1'b1;
        if (row_index == 4'd15) strip_read_pointer <= strip_read_pointer + 1'b1;
      end
    end
  end

  // HEAD REGISTER
  // Frame row 16*tile + R - 2 with R = 17 - row_index is the tile with the inverted index below it.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_tag <= '0;
    end else begin
      if (read) begin
        head_data <= head_word;
        head_tag <= {head_tile, ~row_index, head_column};
      end
      head_valid <= read || (head_valid && !take);
    end
  end

  // SKID REGISTER
  // It loads the head whenever it is empty and keeps it only when the output
  // register cannot take it.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_tag <= '0;
    end else begin
      if (!skid_valid) begin
        skid_data <= head_data;
        skid_tag <= head_tag;
      end
      skid_valid <= skid_valid ? !advance : take && !advance;
    end
  end

  // OUTPUT PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else if (advance) begin
      out_valid_q <= skid_valid || take;
      out_data <= skid_valid ? skid_data : head_data;
      out_tag <= skid_valid ? skid_tag : head_tag;
    end
  end

  // A transfer returns its credit one cycle later, from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= out_valid_q && out_ready;
    end
  end

  // Overflow is excluded by the credits of the strip sequencer.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_push && !read && beat_count == (POINTER_BITS+1)'(DEPTH)))
        else $error("output queue overflow");
    end
  end

endmodule
