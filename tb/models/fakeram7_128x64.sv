// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the 128 x 64 walk-cache macro
// ============================================================================

// A write stores wd_in as given. rd_out changes only on a read edge (ce_in
// high, we_in low) and holds its value while ce_in is low and during a write.
// Contents start unknown.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
