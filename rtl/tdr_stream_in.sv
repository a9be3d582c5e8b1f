// Input port of one tile stream, writing row groups into two reorder banks.
module tdr_stream_in
  import tdr_pkg::*;
#(
  parameter int WIDTH = 76,
  localparam int ROW_BITS = $clog2(GROUP_ROWS),
  localparam int ADDR_BITS = ROW_BITS + 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [4:0] stripes,
  input  logic [7:0] tiles,
  input  logic open,                    // ready may be raised
  input  logic clear,                   // wait for the next sof beat
  input  logic valid,
  input  logic sof,
  input  logic [WIDTH-1:0] data,
  output logic ready_q,
  output logic take_sof,
  output logic drop,
  input  logic [1:0] release_bank,
  output logic [1:0] full,
  output logic write,
  output logic write_bank,
  output logic [ADDR_BITS-1:0] write_addr,
  output logic [WIDTH-1:0] write_data
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LAST_GROUP_ROWS = TILE_ROWS - GROUP_ROWS * (GROUPS - 1);

  // PORT REGISTERS
  logic in_valid;
  logic in_sof;
  logic [WIDTH-1:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= valid & ready_q;
      in_sof <= sof;
      in_data <= data;
    end
  end

  // POSITION IN THE FRAME
  logic started;
  logic done;
  logic bank;
  logic [5:0] beat;
  logic [ROW_BITS-1:0] row;
  logic [GROUP_BITS-1:0] group;
  logic [7:0] tile;
  logic [4:0] stripe;
  logic last_tile;
  logic store;
  logic last_group;
  logic last_row;
  logic row_end;
  logic group_end;
  logic tile_end;

  assign store = in_valid & ~clear & (started | in_sof);
  assign take_sof = store & ~started;
  assign drop = in_valid & ~store;

  assign last_group = group == GROUP_BITS'(GROUPS - 1);
  assign last_row = row == (last_group ? ROW_BITS'(LAST_GROUP_ROWS - 1) : ROW_BITS'(GROUP_ROWS - 1));
  assign row_end = beat == 6'd63;
  assign group_end = row_end & last_row;
  assign tile_end = group_end & last_group;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      started <= 1'b0;
      done <= 1'b0;
      bank <= 1'b0;
      beat <= '0;
      row <= '0;
      group <= '0;
      tile <= '0;
      stripe <= '0;
      full <= '0;
    end else begin
      full <= full & ~release_bank;

      if (store) begin
        started <= 1'b1;
        beat <= beat + 6'd1;
        if (row_end) begin
          row <= row + ROW_BITS'(1);
        end
        if (group_end) begin
          full[bank] <= 1'b1;
          bank <= ~bank;
          row <= '0;
          group <= group + GROUP_BITS'(1);
        end
        if (tile_end) begin
          group <= '0;
          if (tile == tiles - 8'd1) begin
            tile <= '0;
            stripe <= stripe + 5'd1;
          end else begin
            tile <= tile + 8'd1;
          end
          if (last_tile) begin
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Only needed at the last row of a tile, so one cycle of delay is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_tile <= 1'b0;
    end else begin
      last_tile <= (tile == tiles - 8'd1) && (stripe == stripes - 5'd1);
    end
  end

  // BANK WRITE
  assign write = store;
  assign write_bank = bank;
  assign write_addr = {row, beat};
  assign write_data = in_data;

  // READY
  // Up to two beats are already on their way when ready_q falls: the one in
  // the port register and the one that may be taken at this edge.
  logic [1:0] pending;
  logic near_row_end;
  logic room;
  logic left;
  logic ready_next;

  assign pending = {1'b0, in_valid} + {1'b0, ready_q};
  assign near_row_end = ({1'b0, beat} + {5'd0, pending}) > 7'd63;
  assign room = ~full[bank] & (~(last_row & near_row_end) | ~full[~bank]);
  assign left = ~(last_tile & last_group & last_row & near_row_end);
  assign ready_next = open & ~clear & (~started | (~done & room & left));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
