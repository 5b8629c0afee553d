// ============================================================================
// use_count_pair.sv
// Scoreboard and inbound port wired as in the block
// ============================================================================

// Every net between the pair and the rest of oxbow_plb is a port here, and
// rst comes from the same two-flop synchronizer as the block's rst_core.
module use_count_pair (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_en,

  // formatter and walker side
  input  logic            slot_open_valid,
  input  logic [3:0]      slot_open_slot,
  output logic [15:0]     slot_filling,
  input  logic            walk_end_valid,
  input  logic [3:0]      walk_end_slot,
  input  logic [11:0]     walk_end_bytes,
  input  logic [1:0]      wr_done_valid,
  input  logic [3:0]      wr_done_slot0,
  input  logic [3:0]      wr_done_slot1,
  input  logic [4:0]      wr_done_line0,
  input  logic [4:0]      wr_done_line1,
  output logic [15:0]     slot_done,

  // inbound AXI4 read slave
  input  logic            lst_arvalid,
  output logic            lst_arready,
  input  logic [14:0]     lst_araddr,
  input  logic [7:0]      lst_arid,
  input  logic [7:0]      lst_arlen,
  input  logic [2:0]      lst_arsize,
  input  logic [1:0]      lst_arburst,
  output logic            lst_rvalid,
  input  logic            lst_rready,
  output logic [511:0]    lst_rdata,
  output logic [7:0]      lst_rid,
  output logic [1:0]      lst_rresp,
  output logic            lst_rlast,

  // list memory
  output logic            rd_valid,
  output logic            rd_group,
  output logic [7:0]      rd_addr,
  input  logic [511:0]    rd_data,
  input  logic [1:0]      wq_need,

  // registers
  output logic [16*2-1:0] slot_state,
  input  logic [15:0]     hold_timeout,
  output logic            count_read_beat,
  output logic            count_read_error,
  output logic            count_hold_timeout
);

  logic            rst_core;
  logic            chk_valid;
  logic [3:0]      chk_slot;
  logic [4:0]      chk_line;
  logic [7:0]      chk_use;
  logic [1:0]      chk_result;
  logic [16*8-1:0] slot_use;
  logic [15:0]  slot_event;
  logic [1:0]   line_event_valid;
  logic [3:0]   line_event_slot0;
  logic [3:0]   line_event_slot1;
  logic [5:0]   line_event_lines0;
  logic [5:0]   line_event_lines1;
  logic [3:0]   pre_slot;
  logic [4:0]   pre_line;
  logic         pre_hold;

  plb_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out  (rst_core)
  );

  plb_scoreboard u_scoreboard (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .slot_open_valid (slot_open_valid),
    .slot_open_slot  (slot_open_slot),
    .slot_filling    (slot_filling),
    .walk_end_valid  (walk_end_valid),
    .walk_end_slot   (walk_end_slot),
    .walk_end_bytes  (walk_end_bytes),
    .wr_done_valid   (wr_done_valid),
    .wr_done_slot0   (wr_done_slot0),
    .wr_done_slot1   (wr_done_slot1),
    .wr_done_line0   (wr_done_line0),
    .wr_done_line1   (wr_done_line1),
    .slot_done       (slot_done),
    .chk_valid       (chk_valid),
    .chk_slot        (chk_slot),
    .chk_line        (chk_line),
    .chk_use         (chk_use),
    .chk_result      (chk_result),
    .slot_use        (slot_use),
    .slot_state      (slot_state),
    .slot_event        (slot_event),
    .line_event_valid  (line_event_valid),
    .line_event_slot0  (line_event_slot0),
    .line_event_slot1  (line_event_slot1),
    .line_event_lines0 (line_event_lines0),
    .line_event_lines1 (line_event_lines1),
    .pre_slot          (pre_slot),
    .pre_line          (pre_line),
    .pre_hold          (pre_hold)
  );

  plb_inbound u_inbound (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .lst_arvalid        (lst_arvalid),
    .lst_arready        (lst_arready),
    .lst_araddr         (lst_araddr),
    .lst_arid           (lst_arid),
    .lst_arlen          (lst_arlen),
    .lst_arsize         (lst_arsize),
    .lst_arburst        (lst_arburst),
    .lst_rvalid         (lst_rvalid),
    .lst_rready         (lst_rready),
    .lst_rdata          (lst_rdata),
    .lst_rid            (lst_rid),
    .lst_rresp          (lst_rresp),
    .lst_rlast          (lst_rlast),
    .chk_valid          (chk_valid),
    .chk_slot           (chk_slot),
    .chk_line           (chk_line),
    .chk_use            (chk_use),
    .chk_result         (chk_result),
    .slot_use           (slot_use),
    .slot_state         (slot_state),
    .slot_event         (slot_event),
    .line_event_valid   (line_event_valid),
    .line_event_slot0   (line_event_slot0),
    .line_event_slot1   (line_event_slot1),
    .line_event_lines0  (line_event_lines0),
    .line_event_lines1  (line_event_lines1),
    .pre_slot           (pre_slot),
    .pre_line           (pre_line),
    .pre_hold           (pre_hold),
    .rd_valid           (rd_valid),
    .rd_group           (rd_group),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .wq_need            (wq_need),
    .hold_timeout       (hold_timeout),
    .count_read_beat    (count_read_beat),
    .count_read_error   (count_read_error),
    .count_hold_timeout (count_hold_timeout)
  );

endmodule
