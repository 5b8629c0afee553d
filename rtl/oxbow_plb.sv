// ============================================================================
// oxbow_plb.sv
// Page-list builder top level
// ============================================================================

module oxbow_plb #(
  parameter int WALK_CONTEXTS = 8
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // command intake
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // status
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  // walker AXI4 read master
  output logic         tbl_arvalid,
  input  logic         tbl_arready,
  output logic [51:0]  tbl_araddr,
  output logic [5:0]   tbl_arid,
  output logic [7:0]   tbl_arlen,
  output logic [2:0]   tbl_arsize,
  output logic [1:0]   tbl_arburst,
  input  logic         tbl_rvalid,
  output logic         tbl_rready,
  input  logic [511:0] tbl_rdata,
  input  logic [5:0]   tbl_rid,
  input  logic [1:0]   tbl_rresp,
  input  logic         tbl_rlast,

  // inbound AXI4 read slave
  input  logic         lst_arvalid,
  output logic         lst_arready,
  input  logic [14:0]  lst_araddr,
  input  logic [7:0]   lst_arid,
  input  logic [7:0]   lst_arlen,
  input  logic [2:0]   lst_arsize,
  input  logic [1:0]   lst_arburst,
  output logic         lst_rvalid,
  input  logic         lst_rready,
  output logic [511:0] lst_rdata,
  output logic [7:0]   lst_rid,
  output logic [1:0]   lst_rresp,
  output logic         lst_rlast,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ------------------------------------------------------------------ scan
  // Chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // ------------------------------------------------------------------ resets
  logic rst_core;
  logic rst_ring;
  logic rst_core_at_ring;
  logic rst_ring_at_core;

  plb_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out  (rst_core)
  );

  plb_reset_sync u_reset_ring (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .rst_out  (rst_ring)
  );

  plb_reset_sync u_reset_core_at_ring (
    .clk      (clk_ring),
    .rst_in_n (rst_core_n),
    .rst_out  (rst_core_at_ring)
  );

  plb_reset_sync u_reset_ring_at_core (
    .clk      (clk_core),
    .rst_in_n (rst_ring_n),
    .rst_out  (rst_ring_at_core)
  );

  // ------------------------------------------------------------------ intake and walker
  logic [15:0]              slot_filling;
  logic                     slot_open_valid;
  logic [3:0]               slot_open_slot;
  logic [15:0]              slot_done;

  logic                     walk_start_valid;
  logic [4:0]               walk_start_ctx;
  logic [127:0]             walk_start_cmd;
  logic                     walk_start_length_error;
  logic [WALK_CONTEXTS-1:0] ctx_busy;

  logic                     inval_req;
  logic                     sweep_active;
  logic                     sweep_start;
  logic                     sweep_done;

  logic                     count_command;
  logic                     count_error;
  logic [31:0]              last_error;

  // ------------------------------------------------------------------ walk cache
  logic                     lookup_valid;
  logic                     lookup_ready;
  logic [2:0]               lookup_level;
  logic [26:0]              lookup_prefix;
  logic [39:0]              lookup_root;
  logic [4:0]               lookup_ctx;
  logic                     result_valid;
  logic                     result_hit;
  logic [4:0]               result_ctx;
  logic [2:0]               result_level;
  logic [63:0]              result_entry;
  logic                     fill_valid;
  logic [2:0]               fill_level;
  logic [26:0]              fill_prefix;
  logic [39:0]              fill_root;
  logic [63:0]              fill_entry;

  // ------------------------------------------------------------------ leaf and formatter
  logic                     leaf_start_valid;
  logic [4:0]               leaf_start_ctx;
  logic [3:0]               leaf_start_slot;
  logic                     leaf_start_sgl;
  logic [11:0]              leaf_start_offset;
  logic [8:0]               leaf_start_pages;
  logic [20:0]              leaf_start_length;
  logic                     leaf_stop_valid;
  logic [4:0]               leaf_stop_ctx;
  logic [8:0]               leaf_stop_pages;
  logic [3:0]               leaf_stop_code;
  logic [2:0]               leaf_stop_level;
  logic                     leaf_beat_valid;
  logic                     leaf_beat_ready;
  logic [4:0]               leaf_beat_ctx;
  logic [511:0]             leaf_beat_data;
  logic                     leaf_beat_error;
  logic                     leaf_done_valid;
  logic [4:0]               leaf_done_ctx;

  logic                     run_valid;
  logic                     run_ready;
  logic [4:0]               run_ctx;
  logic [3:0]               run_slot;
  logic                     run_sgl;
  logic [13*40-1:0]         run_frame;
  logic [13*21-1:0]         run_position;
  logic [12:0]              run_item_valid;
  logic [2:0]               run_split;
  logic [7:0]               run_keep;
  logic [4:0]               run_line;
  logic [1:0]               run_lines;
  logic                     run_last;
  logic [3:0]               run_code;
  logic [2:0]               run_level;
  logic [8:0]               run_pages;
  logic [8:0]               run_count;
  logic [11:0]              run_bytes;

  logic                     count_leaf_beat;

  // ------------------------------------------------------------------ list memory and scoreboard
  logic                     line_valid;
  logic                     line_ready;
  logic [3:0]               line_slot;
  logic [4:0]               line_index;
  logic [511:0]             line_data;

  logic                     walk_end_valid;
  logic [3:0]               walk_end_slot;
  logic [3:0]               walk_end_code;
  logic [11:0]              walk_end_bytes;
  logic [8:0]               walk_end_count;
  logic [2:0]               walk_end_level;
  logic [8:0]               walk_end_pages;

  logic [1:0]               wr_done_valid;
  logic [3:0]               wr_done_slot0;
  logic [3:0]               wr_done_slot1;
  logic [4:0]               wr_done_line0;
  logic [4:0]               wr_done_line1;
  logic [1:0]               wq_need;

  logic                     rd_valid;
  logic                     rd_group;
  logic [7:0]               rd_addr;
  logic [511:0]             rd_data;

  logic                     chk_valid;
  logic [3:0]               chk_slot;
  logic [4:0]               chk_line;
  logic [7:0]               chk_use;
  logic                     chk_wrapped;
  logic [1:0]               chk_result;
  logic                     wrap_valid;
  logic [3:0]               wrap_slot;
  logic [16*8-1:0]          slot_use;
  logic [16*2-1:0]          slot_state;
  logic [15:0]              slot_event;
  logic [1:0]               line_event_valid;
  logic [3:0]               line_event_slot0;
  logic [3:0]               line_event_slot1;
  logic [5:0]               line_event_lines0;
  logic [5:0]               line_event_lines1;
  logic [3:0]               pre_slot;
  logic [4:0]               pre_line;
  logic                     pre_hold;

  logic [15:0]              hold_timeout;
  logic                     count_read_beat;
  logic                     count_read_error;
  logic                     count_hold_timeout;

  // ------------------------------------------------------------------ register ring crossing
  logic                     ring_req_toggle;
  logic [38:0]              ring_req_word;
  logic                     ring_ack_toggle;
  logic [33:0]              ring_rsp_word;

  // ------------------------------------------------------------------ units
  plb_intake #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_intake (
    .clk                     (clk_core),
    .rst                     (rst_core),
    .scan_en                 (scan_en),
    .cmd_valid               (cmd_valid),
    .cmd_ready               (cmd_ready),
    .cmd_data                (cmd_data),
    .sts_valid               (sts_valid),
    .sts_ready               (sts_ready),
    .sts_data                (sts_data),
    .slot_filling            (slot_filling),
    .slot_open_valid         (slot_open_valid),
    .slot_open_slot          (slot_open_slot),
    .slot_done               (slot_done),
    .walk_start_valid        (walk_start_valid),
    .walk_start_ctx          (walk_start_ctx),
    .walk_start_cmd          (walk_start_cmd),
    .walk_start_length_error (walk_start_length_error),
    .ctx_busy                (ctx_busy),
    .walk_end_valid          (walk_end_valid),
    .walk_end_slot           (walk_end_slot),
    .walk_end_code           (walk_end_code),
    .walk_end_bytes          (walk_end_bytes),
    .walk_end_count          (walk_end_count),
    .walk_end_level          (walk_end_level),
    .walk_end_pages          (walk_end_pages),
    .inval_req               (inval_req),
    .sweep_active            (sweep_active),
    .sweep_done              (sweep_done),
    .count_command           (count_command),
    .count_error             (count_error),
    .last_error              (last_error)
  );

  plb_walker #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walker (
    .clk                     (clk_core),
    .rst                     (rst_core),
    .scan_en                 (scan_en),
    .tbl_arvalid             (tbl_arvalid),
    .tbl_arready             (tbl_arready),
    .tbl_araddr              (tbl_araddr),
    .tbl_arid                (tbl_arid),
    .tbl_arlen               (tbl_arlen),
    .tbl_arsize              (tbl_arsize),
    .tbl_arburst             (tbl_arburst),
    .tbl_rvalid              (tbl_rvalid),
    .tbl_rready              (tbl_rready),
    .tbl_rdata               (tbl_rdata),
    .tbl_rid                 (tbl_rid),
    .tbl_rresp               (tbl_rresp),
    .tbl_rlast               (tbl_rlast),
    .walk_start_valid        (walk_start_valid),
    .walk_start_ctx          (walk_start_ctx),
    .walk_start_cmd          (walk_start_cmd),
    .walk_start_length_error (walk_start_length_error),
    .ctx_busy                (ctx_busy),
    .sweep_start             (sweep_start),
    .lookup_valid            (lookup_valid),
    .lookup_ready            (lookup_ready),
    .lookup_level            (lookup_level),
    .lookup_prefix           (lookup_prefix),
    .lookup_root             (lookup_root),
    .lookup_ctx              (lookup_ctx),
    .result_valid            (result_valid),
    .result_hit              (result_hit),
    .result_ctx              (result_ctx),
    .result_level            (result_level),
    .result_entry            (result_entry),
    .fill_valid              (fill_valid),
    .fill_level              (fill_level),
    .fill_prefix             (fill_prefix),
    .fill_root               (fill_root),
    .fill_entry              (fill_entry),
    .leaf_start_valid        (leaf_start_valid),
    .leaf_start_ctx          (leaf_start_ctx),
    .leaf_start_slot         (leaf_start_slot),
    .leaf_start_sgl          (leaf_start_sgl),
    .leaf_start_offset       (leaf_start_offset),
    .leaf_start_pages        (leaf_start_pages),
    .leaf_start_length       (leaf_start_length),
    .leaf_stop_valid         (leaf_stop_valid),
    .leaf_stop_ctx           (leaf_stop_ctx),
    .leaf_stop_pages         (leaf_stop_pages),
    .leaf_stop_code          (leaf_stop_code),
    .leaf_stop_level         (leaf_stop_level),
    .leaf_beat_valid         (leaf_beat_valid),
    .leaf_beat_ready         (leaf_beat_ready),
    .leaf_beat_ctx           (leaf_beat_ctx),
    .leaf_beat_data          (leaf_beat_data),
    .leaf_beat_error         (leaf_beat_error),
    .leaf_done_valid         (leaf_done_valid),
    .leaf_done_ctx           (leaf_done_ctx),
    .count_leaf_beat         (count_leaf_beat)
  );

  plb_walk_cache u_walk_cache (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_level  (lookup_level),
    .lookup_prefix (lookup_prefix),
    .lookup_root   (lookup_root),
    .lookup_ctx    (lookup_ctx),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_ctx    (result_ctx),
    .result_level  (result_level),
    .result_entry  (result_entry),
    .fill_valid    (fill_valid),
    .fill_level    (fill_level),
    .fill_prefix   (fill_prefix),
    .fill_root     (fill_root),
    .fill_entry    (fill_entry),
    .inval_req     (inval_req),
    .sweep_active  (sweep_active),
    .sweep_start   (sweep_start),
    .sweep_done    (sweep_done)
  );

  plb_leaf #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_leaf (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .walk_start_valid  (walk_start_valid),
    .walk_start_ctx    (walk_start_ctx),
    .walk_start_lane   (walk_start_cmd[14:12]),
    .leaf_start_valid  (leaf_start_valid),
    .leaf_start_ctx    (leaf_start_ctx),
    .leaf_start_slot   (leaf_start_slot),
    .leaf_start_sgl    (leaf_start_sgl),
    .leaf_start_offset (leaf_start_offset),
    .leaf_start_pages  (leaf_start_pages),
    .leaf_start_length (leaf_start_length),
    .leaf_stop_valid   (leaf_stop_valid),
    .leaf_stop_ctx     (leaf_stop_ctx),
    .leaf_stop_pages   (leaf_stop_pages),
    .leaf_stop_code    (leaf_stop_code),
    .leaf_stop_level   (leaf_stop_level),
    .leaf_beat_valid   (leaf_beat_valid),
    .leaf_beat_ready   (leaf_beat_ready),
    .leaf_beat_ctx     (leaf_beat_ctx),
    .leaf_beat_data    (leaf_beat_data),
    .leaf_beat_error   (leaf_beat_error),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_ctx           (run_ctx),
    .run_slot          (run_slot),
    .run_sgl           (run_sgl),
    .run_frame         (run_frame),
    .run_position      (run_position),
    .run_item_valid    (run_item_valid),
    .run_split         (run_split),
    .run_keep          (run_keep),
    .run_line          (run_line),
    .run_lines         (run_lines),
    .run_last          (run_last),
    .run_code          (run_code),
    .run_level         (run_level),
    .run_pages         (run_pages),
    .run_count         (run_count),
    .run_bytes         (run_bytes)
  );

  plb_formatter #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_formatter (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_ctx         (run_ctx),
    .run_slot        (run_slot),
    .run_sgl         (run_sgl),
    .run_frame       (run_frame),
    .run_position    (run_position),
    .run_item_valid  (run_item_valid),
    .run_split       (run_split),
    .run_keep        (run_keep),
    .run_line        (run_line),
    .run_lines       (run_lines),
    .run_last        (run_last),
    .run_code        (run_code),
    .run_level       (run_level),
    .run_pages       (run_pages),
    .run_count       (run_count),
    .run_bytes       (run_bytes),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_slot       (line_slot),
    .line_index      (line_index),
    .line_data       (line_data),
    .walk_end_valid  (walk_end_valid),
    .walk_end_slot   (walk_end_slot),
    .walk_end_code   (walk_end_code),
    .walk_end_bytes  (walk_end_bytes),
    .walk_end_count  (walk_end_count),
    .walk_end_level  (walk_end_level),
    .walk_end_pages  (walk_end_pages),
    .leaf_done_valid (leaf_done_valid),
    .leaf_done_ctx   (leaf_done_ctx)
  );

  plb_list_mem u_list_mem (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_slot     (line_slot),
    .line_index    (line_index),
    .line_data     (line_data),
    .rd_valid      (rd_valid),
    .rd_group      (rd_group),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .wr_done_valid (wr_done_valid),
    .wr_done_slot0 (wr_done_slot0),
    .wr_done_slot1 (wr_done_slot1),
    .wr_done_line0 (wr_done_line0),
    .wr_done_line1 (wr_done_line1),
    .wq_need       (wq_need)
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
    .chk_wrapped     (chk_wrapped),
    .chk_result      (chk_result),
    .wrap_valid      (wrap_valid),
    .wrap_slot       (wrap_slot),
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
    .chk_wrapped        (chk_wrapped),
    .chk_result         (chk_result),
    .wrap_valid         (wrap_valid),
    .wrap_slot          (wrap_slot),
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

  plb_regs #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .rst_other          (rst_ring_at_core),
    .scan_en            (scan_en),
    .req_toggle         (ring_req_toggle),
    .req_word           (ring_req_word),
    .ack_toggle         (ring_ack_toggle),
    .rsp_word           (ring_rsp_word),
    .hold_timeout       (hold_timeout),
    .sweep_active       (sweep_active),
    .ctx_busy           (ctx_busy),
    .slot_state         (slot_state),
    .count_command      (count_command),
    .count_error        (count_error),
    .last_error         (last_error),
    .count_leaf_beat    (count_leaf_beat),
    .count_read_beat    (count_read_beat),
    .count_read_error   (count_read_error),
    .count_hold_timeout (count_hold_timeout)
  );

  plb_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .rst_other      (rst_core_at_ring),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .req_toggle     (ring_req_toggle),
    .req_word       (ring_req_word),
    .ack_toggle     (ring_ack_toggle),
    .rsp_word       (ring_rsp_word)
  );

endmodule
