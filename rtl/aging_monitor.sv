// Aging monitor hard macro, a black box in synthesis.
(* blackbox *)
module aging_monitor (
  input  logic clk,
  input  logic enable,
  input  logic stress,
  input  logic [2:0] osc_sel,
  input  logic count_en,
  output logic [15:0] count,
  output logic count_valid
);
endmodule
