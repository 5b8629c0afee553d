// ============================================================================
// plb_reset_sync.sv
// Reset synchronizer, active-high synchronous output
// ============================================================================

module plb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic capture;

  // Both edges of the pin reset pass through two flops, because no ASAP7 scan
  // flip-flop has an asynchronous reset to take the assertion at once.
  always_ff @(posedge clk) begin
    capture <= ~rst_in_n;
    rst_out <= capture;
  end

endmodule
