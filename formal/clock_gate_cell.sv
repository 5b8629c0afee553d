// ============================================================================
// clock_gate_cell.sv
// Behaviour of the ASAP7 clock-gate cell for proofs
// ============================================================================

// The enable latch is open while CLK is low, so a flop behind the gate loads
// only when ENA or SE was high at the rising edge.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
