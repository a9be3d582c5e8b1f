// Frame state, settings sampling and the dropped-beat counter.
module tdr_frame_ctl
  import tdr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  settings_t live_settings,
  input  logic frame_begin,             // match sof beat taken while idle
  input  logic frame_done,
  input  logic match_drop,
  input  logic flow_drop,
  output settings_t settings,
  output logic frame_active,
  output logic frame_start,
  output logic [15:0] input_dropped
);

  // SETTINGS
  // frame_begin is seen one cycle after the transfer, from the port register,
  // so the settings come from a copy delayed by the same cycle.
  settings_t live_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      settings <= '0;
    end else begin
      live_q <= live_settings;
      if (frame_begin) begin
        settings <= live_q;
      end
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_begin;
      if (frame_begin) begin
        frame_active <= 1'b1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  // DROPPED BEATS
  // The stream inputs decide a drop late in the cycle, so the counter adds
  // registered copies of the drop pulses and counts each a cycle later.
  logic match_drop_q;
  logic flow_drop_q;
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, input_dropped} + {16'd0, match_drop_q} + {16'd0, flow_drop_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      match_drop_q <= 1'b0;
      flow_drop_q <= 1'b0;
      input_dropped <= '0;
    end else begin
      match_drop_q <= match_drop;
      flow_drop_q <= flow_drop;
      if (dropped_sum[16]) begin
        input_dropped <= 16'hffff;
      end else begin
        input_dropped <= dropped_sum[15:0];
      end
    end
  end

endmodule
