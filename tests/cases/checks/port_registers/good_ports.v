// ============================================================================
// good_ports.v
// Accepted port shapes for the port register check
// ============================================================================

module port_cases (clk_core, rst_core_n, load, in_direct, in_mux, in_reset, sts_ready,
  out_direct, out_mux, out_reset, out_zero, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input load;
  input in_direct;
  input in_mux;
  input in_reset;
  input sts_ready;
  output out_direct;
  output out_mux;
  output out_reset;
  output out_zero;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire live_n;
  wire live;
  wire load_n;
  wire enable;
  wire enable_n;
  wire direct_buffered;
  wire direct_n;
  wire mux_d;
  wire mux_n;
  wire mux_q;
  wire reset_d;
  wire reset_d_n;
  wire reset_d_buffered;
  wire reset_n;
  wire reset_q;
  wire ready_gated;
  wire ready_n;

  // control registers
  DFFHQNx1_ASAP7_75t_R live_reg (.QN(live_n), .D(rst_core_n), .CLK(clk_core));
  INVx1_ASAP7_75t_R live_inv (.A(live_n), .Y(live));
  DFFHQNx1_ASAP7_75t_R load_reg (.QN(load_n), .D(load), .CLK(clk_core));
  INVx1_ASAP7_75t_R enable_inv (.A(load_n), .Y(enable));
  BUFx2_ASAP7_75t_R enable_n_buf (.A(load_n), .Y(enable_n));

  // input through buffers only
  BUFx2_ASAP7_75t_R direct_buf (.A(in_direct), .Y(direct_buffered));
  DFFHQNx1_ASAP7_75t_R direct_reg (.QN(direct_n), .D(direct_buffered), .CLK(clk_core));
  INVx1_ASAP7_75t_R direct_out (.A(direct_n), .Y(out_direct));

  // load-enable mux, hold from the inverted output
  AO22x1_ASAP7_75t_R mux_gate (.A1(in_mux), .A2(enable), .B1(mux_q), .B2(enable_n), .Y(mux_d));
  DFFHQNx1_ASAP7_75t_R mux_reg (.QN(mux_n), .D(mux_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R mux_inv (.A(mux_n), .Y(mux_q));
  BUFx2_ASAP7_75t_R mux_out (.A(mux_q), .Y(out_mux));

  // load-enable mux with a reset term, into a scan flip-flop through two inverters
  AO32x1_ASAP7_75t_R reset_gate (.A1(enable), .A2(in_reset), .A3(live), .B1(reset_q), .B2(enable_n),
    .Y(reset_d));
  INVx1_ASAP7_75t_R reset_inv_a (.A(reset_d), .Y(reset_d_n));
  INVx1_ASAP7_75t_R reset_inv_b (.A(reset_d_n), .Y(reset_d_buffered));
  SDFHx1_ASAP7_75t_R reset_reg (.QN(reset_n), .D(reset_d_buffered), .SE(scan_en), .SI(scan_in[0]),
    .CLK(clk_core));
  INVx1_ASAP7_75t_R reset_inv_q (.A(reset_n), .Y(reset_q));
  BUFx2_ASAP7_75t_R reset_out (.A(reset_q), .Y(out_reset));
  BUFx2_ASAP7_75t_R scan_buf (.A(reset_q), .Y(scan_out[0]));

  // ready input, excepted from the rule
  AND2x2_ASAP7_75t_R ready_gate (.A(sts_ready), .B(enable), .Y(ready_gated));
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .D(ready_gated), .CLK(clk_core));

  TIELOx1_ASAP7_75t_R tie (.L(out_zero));
endmodule
