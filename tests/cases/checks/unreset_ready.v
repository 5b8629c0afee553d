// ============================================================================
// unreset_ready.v
// Bad netlist: cmd_ready from a flip-flop without reset
// ============================================================================

module oxbow_plb (clk_core, clk_ring, rst_core_n, rst_ring_n, cmd_valid, cmd_ready, cmd_data,
  sts_valid, sts_ready, sts_data, tbl_arvalid, tbl_arready, tbl_araddr, tbl_arid, tbl_arlen,
  tbl_arsize, tbl_arburst, tbl_rvalid, tbl_rready, tbl_rdata, tbl_rid, tbl_rresp, tbl_rlast,
  lst_arvalid, lst_arready, lst_araddr, lst_arid, lst_arlen, lst_arsize, lst_arburst, lst_rvalid,
  lst_rready, lst_rdata, lst_rid, lst_rresp, lst_rlast, ring_in_valid, ring_in_data,
  ring_out_valid, ring_out_data, ring_node_id, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_ring;
  input rst_core_n;
  input rst_ring_n;
  input cmd_valid;
  output cmd_ready;
  input [127:0] cmd_data;
  output sts_valid;
  input sts_ready;
  output [63:0] sts_data;
  output tbl_arvalid;
  input tbl_arready;
  output [51:0] tbl_araddr;
  output [5:0] tbl_arid;
  output [7:0] tbl_arlen;
  output [2:0] tbl_arsize;
  output [1:0] tbl_arburst;
  input tbl_rvalid;
  output tbl_rready;
  input [511:0] tbl_rdata;
  input [5:0] tbl_rid;
  input [1:0] tbl_rresp;
  input tbl_rlast;
  input lst_arvalid;
  output lst_arready;
  input [14:0] lst_araddr;
  input [7:0] lst_arid;
  input [7:0] lst_arlen;
  input [2:0] lst_arsize;
  input [1:0] lst_arburst;
  output lst_rvalid;
  input lst_rready;
  output [511:0] lst_rdata;
  output [7:0] lst_rid;
  output [1:0] lst_rresp;
  output lst_rlast;
  input ring_in_valid;
  input [47:0] ring_in_data;
  output ring_out_valid;
  output [47:0] ring_out_data;
  input [5:0] ring_node_id;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;
  wire ready_n;
  wire ready_d;
  wire low;

  // cmd_ready toggles from its power-up value and no reset reaches it.
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_n), .D(ready_d), .CLK(clk_core));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(cmd_ready));
  BUFx2_ASAP7_75t_R ready_buf (.A(ready_n), .Y(ready_d));

  TIELOx1_ASAP7_75t_R tie (.L(low));
  assign sts_valid = low;
  assign tbl_arvalid = low;
  assign tbl_rready = low;
  assign lst_arready = low;
  assign lst_rvalid = low;
  assign lst_rlast = low;
  assign ring_out_valid = low;
  assign sts_data = {64{low}};
  assign tbl_araddr = {52{low}};
  assign tbl_arid = {6{low}};
  assign tbl_arlen = {8{low}};
  assign tbl_arsize = {3{low}};
  assign tbl_arburst = {2{low}};
  assign lst_rdata = {512{low}};
  assign lst_rid = {8{low}};
  assign lst_rresp = {2{low}};
  assign ring_out_data = {48{low}};
  assign scan_out = {17{low}};
endmodule
