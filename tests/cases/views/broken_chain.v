// ============================================================================
// broken_chain.v
// Bad netlist: one scan chain broken at its second stage
// ============================================================================

module oxbow_plb (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire stage0;
  wire stage1;
  wire unused;
  SDFHx1_ASAP7_75t_L first (.CLK(clk_core), .QN(stage0), .D(unused), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L second (.CLK(clk_core), .QN(stage1), .D(unused), .SE(scan_en), .SI(floating));
  BUFx2_ASAP7_75t_L out_buffer (.A(stage1), .Y(scan_out[0]));
endmodule
