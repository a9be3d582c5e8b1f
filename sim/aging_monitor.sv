// Behavioural model of the aging monitor for simulation.
module aging_monitor (
  input  logic clk,
  input  logic enable,
  input  logic stress,
  input  logic [2:0] osc_sel,
  input  logic count_en,
  output logic [15:0] count,
  output logic count_valid
);

  logic count_en_q;
  logic [31:0] cycles;
  logic [1:0] settle;
  logic settling;
  logic valid;
  logic [36:0] scaled;

  // COUNT
  always_ff @(posedge clk) begin
    count_en_q <= count_en;
    if (count_en && !count_en_q) begin
      cycles <= {31'd0, enable};
    end else if (count_en && enable) begin
      cycles <= cycles + 32'd1;
    end
  end

  // RESULT
  // The count is ready three cycles after count_en falls and stays until
  // count_en rises again.
  always_ff @(posedge clk) begin
    if (!enable || (count_en && !count_en_q)) begin
      valid <= 1'b0;
      settling <= 1'b0;
    end else if (!count_en && count_en_q) begin
      settling <= 1'b1;
      settle <= 2'd1;
    end else if (settling) begin
      if (settle == 2'd0) begin
        settling <= 1'b0;
        valid <= 1'b1;
      end else begin
        settle <= settle - 2'd1;
      end
    end
  end

  assign scaled = ({5'd0, cycles} * (37'd24 + {34'd0, osc_sel})) >> 4;
  assign count = (scaled > 37'd65535) ? 16'hffff : scaled[15:0];
  assign count_valid = valid & enable;

  // The stress input only ages the oscillators, which this model leaves out.
  logic unused_stress;
  assign unused_stress = stress;

endmodule
