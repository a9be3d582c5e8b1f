// Aligns the lanes' refined pixels and packs the columns of one strip row into a beat.
module tdr_out_packer
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic row_valid,                    // strip row to send, timed to the last lane's pixel
  input  logic parity,
  input  logic [UP_LANES-1:0][PIXEL_BITS-1:0] lane_pixel,
  output logic beat_push,
  output logic [4*PIXEL_BITS-1:0] beat_data
);

  // Lane l runs 2l cycles after lane 0, so it is delayed by 2(L-1-l) to line up with the last.
  logic [UP_LANES-1:0][PIXEL_BITS-1:0] aligned;
  logic [UP_LANES-1:0][PIXEL_BITS-1:0] held;
  logic [4*PIXEL_BITS-1:0] assembled;

  // LANE ALIGNMENT
  for (genvar lane = 0; lane < UP_LANES; lane++) begin : g_align
    localparam int DELAY = 2 * (UP_LANES - 1 - lane);

    if (DELAY == 0) begin : g_direct
      assign aligned[lane] = lane_pixel[lane];
    end else begin : g_delay
      logic [PIXEL_BITS-1:0] line [DELAY];

      always_ff @(posedge clk) begin
        if (rst) begin
          for (int stage = 0; stage < DELAY; stage++) line[stage] <= '0;
        end else begin
          line[0] <= lane_pixel[lane];
          for (int stage = 1; stage < DELAY; stage++) line[stage] <= line[stage-1];
        end
      end

      assign aligned[lane] = line[DELAY-1];
    end
  end

  // BEAT ASSEMBLY
  // Pixel p of a beat is column p of the strip, from lane p/2 at parity p mod 2.
  always_comb begin
    assembled = '0;
    for (int lane = 0; lane < UP_LANES; lane++) begin
      assembled[(2*lane)*PIXEL_BITS +: PIXEL_BITS] = held[lane];
      assembled[(2*lane+1)*PIXEL_BITS +: PIXEL_BITS] = aligned[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      beat_push <= 1'b0;
      beat_data <= '0;
    end else begin
      if (!parity) held <= aligned;
      beat_push <= row_valid && parity;
      if (row_valid && parity) beat_data <= assembled;
    end
  end

endmodule
