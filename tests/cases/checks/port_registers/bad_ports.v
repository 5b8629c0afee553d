// ============================================================================
// bad_ports.v
// Rejected port shapes for the port register check
// ============================================================================

module port_cases (clk_core, load, other, in_and, in_split, in_foreign, in_shared, in_toggle,
  in_scan, out_gate, out_and, out_split, out_foreign, out_shared, out_toggle, out_scan);
  input clk_core;
  input load;
  input other;
  input in_and;
  input in_split;
  input in_foreign;
  input in_shared;
  input in_toggle;
  input in_scan;
  output out_gate;
  output out_and;
  output out_split;
  output out_foreign;
  output out_shared;
  output out_toggle;
  output out_scan;
  wire load_n;
  wire enable;
  wire enable_n;
  wire other_n;
  wire other_q;
  wire and_d;
  wire and_n;
  wire split_d;
  wire split_n;
  wire split_q;
  wire foreign_d;
  wire foreign_n;
  wire shared_d;
  wire shared_n;
  wire shared_q;
  wire copy_n;
  wire toggle_d;
  wire toggle_n;
  wire scan_n;

  // control registers
  DFFHQNx1_ASAP7_75t_R load_reg (.QN(load_n), .D(load), .CLK(clk_core));
  INVx1_ASAP7_75t_R enable_inv (.A(load_n), .Y(enable));
  BUFx2_ASAP7_75t_R enable_n_buf (.A(load_n), .Y(enable_n));
  DFFHQNx1_ASAP7_75t_R other_reg (.QN(other_n), .D(other), .CLK(clk_core));
  INVx1_ASAP7_75t_R other_inv (.A(other_n), .Y(other_q));

  // an AND ahead of the register
  AND2x2_ASAP7_75t_R and_gate (.A(in_and), .B(enable), .Y(and_d));
  DFFHQNx1_ASAP7_75t_R and_reg (.QN(and_n), .D(and_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R and_out (.A(and_n), .Y(out_and));

  // mux selects from two different registers, so both can be high
  AO22x1_ASAP7_75t_R split_gate (.A1(in_split), .A2(enable), .B1(split_q), .B2(other_q), .Y(split_d));
  DFFHQNx1_ASAP7_75t_R split_reg (.QN(split_n), .D(split_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R split_inv (.A(split_n), .Y(split_q));
  BUFx2_ASAP7_75t_R split_out (.A(split_q), .Y(out_split));

  // mux that holds another register's value
  AO22x1_ASAP7_75t_R foreign_gate (.A1(in_foreign), .A2(enable), .B1(other_q), .B2(enable_n),
    .Y(foreign_d));
  DFFHQNx1_ASAP7_75t_R foreign_reg (.QN(foreign_n), .D(foreign_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R foreign_out (.A(foreign_n), .Y(out_foreign));

  // mux output shared with a second register
  AO22x1_ASAP7_75t_R shared_gate (.A1(in_shared), .A2(enable), .B1(shared_q), .B2(enable_n),
    .Y(shared_d));
  DFFHQNx1_ASAP7_75t_R shared_reg (.QN(shared_n), .D(shared_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R shared_inv (.A(shared_n), .Y(shared_q));
  DFFHQNx1_ASAP7_75t_R copy_reg (.QN(copy_n), .D(shared_d), .CLK(clk_core));
  BUFx2_ASAP7_75t_R shared_out (.A(shared_q), .Y(out_shared));

  // hold taken from the wrong polarity, so the register toggles
  AO22x1_ASAP7_75t_R toggle_gate (.A1(in_toggle), .A2(enable), .B1(toggle_n), .B2(enable_n),
    .Y(toggle_d));
  DFFHQNx1_ASAP7_75t_R toggle_reg (.QN(toggle_n), .D(toggle_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R toggle_out (.A(toggle_n), .Y(out_toggle));

  // input on the scan data pin
  SDFHx1_ASAP7_75t_R scan_reg (.QN(scan_n), .D(other_q), .SE(enable), .SI(in_scan), .CLK(clk_core));
  INVx1_ASAP7_75t_R scan_out_inv (.A(scan_n), .Y(out_scan));

  // output from a gate
  NAND2xp5_ASAP7_75t_R out_nand (.A(enable), .B(other_q), .Y(out_gate));
endmodule
