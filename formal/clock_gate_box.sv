// ============================================================================
// clock_gate_box.sv
// Clock-gate cell as a black box for the miter
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
