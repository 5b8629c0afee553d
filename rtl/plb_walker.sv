// ============================================================================
// plb_walker.sv
// Page-table walk contexts and table read master
// ============================================================================

module plb_walker
  import plb_pkg::*;
#(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  output logic                     tbl_arvalid,
  input  logic                     tbl_arready,
  output logic [51:0]              tbl_araddr,
  output logic [5:0]               tbl_arid,
  output logic [7:0]               tbl_arlen,
  output logic [2:0]               tbl_arsize,
  output logic [1:0]               tbl_arburst,
  input  logic                     tbl_rvalid,
  output logic                     tbl_rready,
  input  logic [511:0]             tbl_rdata,
  input  logic [5:0]               tbl_rid,
  input  logic [1:0]               tbl_rresp,
  input  logic                     tbl_rlast,

  input  logic                     walk_start_valid,
  input  logic [4:0]               walk_start_ctx,
  input  logic [127:0]             walk_start_cmd,
  input  logic                     walk_start_length_error,
  output logic [WALK_CONTEXTS-1:0] ctx_busy,
  input  logic                     sweep_start,

  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [2:0]               lookup_level,
  output logic [26:0]              lookup_prefix,
  output logic [39:0]              lookup_root,
  output logic [4:0]               lookup_ctx,
  input  logic                     result_valid,
  input  logic                     result_hit,
  input  logic [4:0]               result_ctx,
  input  logic [2:0]               result_level,
  input  logic [63:0]              result_entry,
  output logic                     fill_valid,
  output logic [2:0]               fill_level,
  output logic [26:0]              fill_prefix,
  output logic [39:0]              fill_root,
  output logic [63:0]              fill_entry,

  output logic                     leaf_start_valid,
  output logic [4:0]               leaf_start_ctx,
  output logic [3:0]               leaf_start_slot,
  output logic                     leaf_start_sgl,
  output logic [11:0]              leaf_start_offset,
  output logic [8:0]               leaf_start_pages,
  output logic [20:0]              leaf_start_length,
  output logic                     leaf_stop_valid,
  output logic [4:0]               leaf_stop_ctx,
  output logic [8:0]               leaf_stop_pages,
  output logic [3:0]               leaf_stop_code,
  output logic [2:0]               leaf_stop_level,
  output logic                     leaf_beat_valid,
  input  logic                     leaf_beat_ready,
  output logic [4:0]               leaf_beat_ctx,
  output logic [511:0]             leaf_beat_data,
  output logic                     leaf_beat_error,
  input  logic                     leaf_done_valid,
  input  logic [4:0]               leaf_done_ctx,

  output logic                     count_leaf_beat
);

  localparam int N  = WALK_CONTEXTS;
  localparam int IB = $clog2(N);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_DIR_AR,
    STATE_DIR_WAIT,
    STATE_LEAF_AR,
    STATE_STOP,
    STATE_DRAIN
  } walk_state_t;

  assign tbl_arsize  = SIZE_64B;
  assign tbl_arburst = BURST_INCR;

  // ------------------------------------------------------------------ round-robin pick
  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] request);
    lowest_one = request & (~request + 1'b1);
  endfunction

  function automatic logic [N-1:0] round_robin(input logic [N-1:0] request,
                                               input logic [N-1:0] last);
    logic [N-1:0] above;
    above = request & ~((last << 1) - 1'b1) & ~last;
    round_robin = (above != '0) ? lowest_one(above) : lowest_one(request);
  endfunction

  function automatic logic [IB-1:0] one_hot_index(input logic [N-1:0] one_hot);
    one_hot_index = '0;
    for (int c = 0; c < N; c++) begin
      if (one_hot[c]) begin
        one_hot_index = one_hot_index | IB'(c);
      end
    end
  endfunction

  // ------------------------------------------------------------------ context table
  walk_state_t  state           [N];
  logic [N-1:0][26:0] prefix;
  logic [N-1:0][39:0] root;
  logic [N-1:0][39:0] frame;
  logic [N-1:0][2:0] level;
  logic         table_two       [N];
  logic [N-1:0] spans;
  logic [N-1:0][5:0] first_beat;
  logic [N-1:0][5:0] last_beat;
  logic [N-1:0][8:0] first_pages;
  logic [2:0]   entry_lane      [N];
  logic [3:0]   stop_code       [N];
  logic [2:0]   stop_level      [N];
  logic [1:0]   lookups_sent    [N];
  logic [1:0]   lookups_pending [N];
  logic         lookup_hit      [N];
  logic         dir_pending     [N];
  logic [1:0]   leaf_pending    [N];
  logic [N-1:0] permit;
  logic [N-1:0] done_seen;

  // ------------------------------------------------------------------ walk start
  // The start is registered once here, so the page count and table split get a
  // cycle of their own before they reach the context banks.
  logic        start_valid;
  logic [4:0]  start_ctx;
  logic [47:0] start_va;
  logic [20:0] start_length;
  logic [39:0] start_root;
  logic [3:0]  start_slot;
  logic        start_sgl;
  logic        start_length_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= walk_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_ctx          <= walk_start_ctx;
    start_va           <= walk_start_cmd[47:0];
    start_length       <= walk_start_cmd[68:48];
    start_root         <= walk_start_cmd[108:69];
    start_slot         <= walk_start_cmd[112:109];
    start_sgl          <= (walk_start_cmd[114:113] == FORMAT_SGL);
    start_length_error <= walk_start_length_error;
  end

  logic [21:0] start_end;
  logic [8:0]  start_pages;
  logic [8:0]  start_index;
  logic [9:0]  start_reach;
  logic        start_spans;
  logic [8:0]  start_last;

  assign start_end    = {10'd0, start_va[11:0]} + {1'b0, start_length} - 22'd1;
  assign start_pages  = start_end[20:12] + 9'd1;
  assign start_index  = start_va[20:12];
  assign start_reach  = {1'b0, start_index} + {1'b0, start_pages};
  assign start_spans  = start_reach > 10'd512;
  assign start_last   = start_index + start_pages - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_start_valid <= 1'b0;
    end else begin
      leaf_start_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      leaf_start_ctx    <= start_ctx;
      leaf_start_slot   <= start_slot;
      leaf_start_sgl    <= start_sgl;
      leaf_start_offset <= start_va[11:0];
      leaf_start_pages  <= start_pages;
      leaf_start_length <= start_length;
    end
  end

  // ------------------------------------------------------------------ lookup issue
  logic [N-1:0] lookup_request;
  logic [N-1:0] lookup_grant;
  logic [N-1:0] lookup_last;
  logic         lookup_open;
  logic [IB-1:0] lookup_index;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      lookup_request[c] = ctx_busy[c] & ~done_seen[c]
                        & (state[c] == STATE_LOOKUP) & (lookups_sent[c] != 2'd3);
    end
  end

  assign lookup_open  = ~lookup_valid | lookup_ready;
  assign lookup_grant = lookup_open ? round_robin(lookup_request, lookup_last) : '0;
  assign lookup_index = one_hot_index(lookup_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_last  <= '0;
    end else if (lookup_open) begin
      lookup_valid <= lookup_grant != '0;
      if (lookup_grant != '0) begin
        lookup_last <= lookup_grant;
      end
    end
  end

  // Payloads are picked with the one-hot grant, which keeps the index encoder
  // off the arbiter path.
  logic [39:0] lookup_pick_root;
  logic [26:0] lookup_pick_prefix;
  logic [1:0]  lookup_pick_sent;

  always_comb begin
    lookup_pick_root   = '0;
    lookup_pick_prefix = '0;
    lookup_pick_sent   = '0;
    for (int c = 0; c < N; c++) begin
      if (lookup_grant[c]) begin
        lookup_pick_root   = lookup_pick_root | root[c];
        lookup_pick_prefix = lookup_pick_prefix | prefix[c];
        lookup_pick_sent   = lookup_pick_sent | lookups_sent[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_grant != '0) begin
      lookup_ctx   <= 5'(lookup_index);
      lookup_root  <= lookup_pick_root;
      lookup_level <= 3'd2 + {1'b0, lookup_pick_sent};
      case (lookup_pick_sent)
        2'd0:    lookup_prefix <= lookup_pick_prefix;
        2'd1:    lookup_prefix <= {9'd0, lookup_pick_prefix[26:9]};
        default: lookup_prefix <= {18'd0, lookup_pick_prefix[26:18]};
      endcase
    end
  end

  // ------------------------------------------------------------------ AR issue
  // The arbiter fills a two-entry queue in front of the port, so tbl_arready
  // only enables the queue registers and never reaches the context table.
  logic [N-1:0] ar_request;
  logic [N-1:0] ar_grant;
  logic [N-1:0] ar_last;
  logic [IB-1:0] ar_index;
  logic         ar_leaf;
  logic [8:0]   ar_table_index;
  logic [5:0]   ar_beat_first;
  logic [5:0]   ar_beat_last;
  logic [51:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         ar_skid_valid;
  logic [51:0]  ar_skid_addr;
  logic [5:0]   ar_skid_id;
  logic [7:0]   ar_skid_len;
  logic         ar_out_open;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      ar_request[c] = ctx_busy[c] & ~done_seen[c]
                    & ((state[c] == STATE_DIR_AR) | (state[c] == STATE_LEAF_AR));
    end
  end

  assign ar_grant = ar_skid_valid ? '0 : round_robin(ar_request, ar_last);
  assign ar_index = one_hot_index(ar_grant);

  logic [39:0] ar_pick_frame;
  logic [26:0] ar_pick_prefix;
  logic [2:0]  ar_pick_level;
  logic        ar_pick_table_two;
  logic        ar_pick_spans;
  logic [5:0]  ar_pick_first;
  logic [5:0]  ar_pick_last;

  always_comb begin
    ar_pick_frame     = '0;
    ar_pick_prefix    = '0;
    ar_pick_level     = '0;
    ar_pick_table_two = 1'b0;
    ar_pick_spans     = 1'b0;
    ar_pick_first     = '0;
    ar_pick_last      = '0;
    ar_leaf           = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (ar_grant[c]) begin
        ar_pick_frame     = ar_pick_frame | frame[c];
        ar_pick_prefix    = ar_pick_prefix | prefix[c];
        ar_pick_level     = ar_pick_level | level[c];
        ar_pick_table_two = ar_pick_table_two | table_two[c];
        ar_pick_spans     = ar_pick_spans | spans[c];
        ar_pick_first     = ar_pick_first | first_beat[c];
        ar_pick_last      = ar_pick_last | last_beat[c];
        ar_leaf           = ar_leaf | (state[c] == STATE_LEAF_AR);
      end
    end
  end

  always_comb begin
    case (ar_pick_level)
      3'd4:    ar_table_index = ar_pick_prefix[26:18];
      3'd3:    ar_table_index = ar_pick_prefix[17:9];
      default: ar_table_index = ar_pick_prefix[8:0];
    endcase
    ar_beat_first = ar_pick_table_two ? 6'd0 : ar_pick_first;
    ar_beat_last  = (ar_pick_spans & ~ar_pick_table_two) ? 6'd63 : ar_pick_last;
    if (ar_leaf) begin
      ar_addr = {ar_pick_frame, ar_beat_first, 6'd0};
      ar_len  = {2'd0, ar_beat_last - ar_beat_first};
    end else begin
      ar_addr = {ar_pick_frame, ar_table_index[8:3], 6'd0};
      ar_len  = 8'd0;
    end
  end

  assign ar_out_open = ~tbl_arvalid | tbl_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_arvalid   <= 1'b0;
      ar_skid_valid <= 1'b0;
      ar_last       <= '0;
    end else begin
      if (ar_out_open) begin
        tbl_arvalid <= ar_skid_valid | (ar_grant != '0);
      end
      ar_skid_valid <= (ar_skid_valid | (ar_grant != '0)) & ~ar_out_open;
      if (ar_grant != '0) begin
        ar_last <= ar_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_out_open) begin
      tbl_araddr <= ar_skid_valid ? ar_skid_addr : ar_addr;
      tbl_arid   <= ar_skid_valid ? ar_skid_id   : {ar_leaf, 5'(ar_index)};
      tbl_arlen  <= ar_skid_valid ? ar_skid_len  : ar_len;
    end
    if (~ar_skid_valid) begin
      ar_skid_addr <= ar_addr;
      ar_skid_id   <= {ar_leaf, 5'(ar_index)};
      ar_skid_len  <= ar_len;
    end
  end

  // ------------------------------------------------------------------ R input
  logic         r_in_valid;
  logic         r_in_rvalid;
  logic         r_in_ready;
  logic [511:0] r_in_data;
  logic [5:0]   r_in_id;
  logic [1:0]   r_in_resp;
  logic         r_in_last;

  // tbl_rvalid is registered on its own and qualified afterwards with the
  // ready that was driven with it. Its register has no reset, because a
  // reset term would be a gate ahead of it, and the reset of r_in_ready
  // masks it instead.
  always_ff @(posedge clk) begin
    r_in_rvalid <= tbl_rvalid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_in_ready <= 1'b0;
    end else begin
      r_in_ready <= tbl_rready;
    end
  end

  assign r_in_valid = r_in_rvalid & r_in_ready;

  always_ff @(posedge clk) begin
    r_in_data <= tbl_rdata;
    r_in_id   <= tbl_rid;
    r_in_resp <= tbl_rresp;
    r_in_last <= tbl_rlast;
  end

  // ------------------------------------------------------------------ R skid buffer
  logic [1:0][511:0] skid_data;
  logic [1:0][5:0] skid_id;
  logic [1:0][1:0] skid_resp;
  logic [1:0] skid_last;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;

  logic         head_valid;
  logic [511:0] head_data;
  logic [5:0]   head_id;
  logic [1:0]   head_resp;
  logic         head_last;
  logic         head_leaf;
  logic [IB-1:0] head_ctx;
  logic         head_discard;
  logic         head_take;

  assign head_valid = (skid_count != 2'd0) | r_in_valid;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_read] : r_in_data;
  assign head_id    = (skid_count != 2'd0) ? skid_id[skid_read]   : r_in_id;
  assign head_resp  = (skid_count != 2'd0) ? skid_resp[skid_read] : r_in_resp;
  assign head_last  = (skid_count != 2'd0) ? skid_last[skid_read] : r_in_last;
  assign head_leaf  = head_id[5];
  assign head_ctx   = head_id[IB-1:0];

  assign head_discard  = head_leaf
                       & (done_seen[head_ctx] | (leaf_done_valid & (leaf_done_ctx == 5'(head_ctx))));
  assign head_take     = head_valid & (~head_leaf | head_discard | leaf_beat_ready);

  assign skid_pop        = (skid_count != 2'd0) & head_take;
  assign skid_push       = r_in_valid & ~((skid_count == 2'd0) & head_take);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // A beat can still land in the input register while tbl_rready falls, so
  // the ready leaves room for it in the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      tbl_rready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      tbl_rready <= ({1'b0, skid_count_next} + {2'd0, tbl_rready}) <= 3'd1;
    end
  end

  logic [1:0] skid_clk;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (skid_push & (skid_write == 1'(e)))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );

    always_ff @(posedge skid_clk[e]) begin
      skid_data[e] <= r_in_data;
      skid_id[e]   <= r_in_id;
      skid_resp[e] <= r_in_resp;
      skid_last[e] <= r_in_last;
    end
  end

  // ------------------------------------------------------------------ leaf beat output
  // Leaf beats leave straight from the buffer head. A beat of a context whose
  // leaf_done is on the wire is withdrawn in that same cycle.
  assign leaf_beat_valid = head_valid & head_leaf & ~head_discard;
  assign leaf_beat_ctx   = 5'(head_ctx);
  assign leaf_beat_data  = head_data;
  assign leaf_beat_error = head_resp != RESP_OKAY;

  // Every leaf beat taken at the head is counted, also one that is
  // discarded because its walk has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_leaf_beat <= 1'b0;
    end else begin
      count_leaf_beat <= head_take & head_leaf;
    end
  end

  // ------------------------------------------------------------------ directory beat
  logic        dir_valid;
  logic [IB-1:0] dir_ctx;
  logic [63:0] dir_entry;
  logic        dir_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= head_take & ~head_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take & ~head_leaf) begin
      dir_ctx   <= head_ctx;
      dir_entry <= head_data[64*entry_lane[head_ctx] +: 64];
      dir_error <= head_resp != RESP_OKAY;
    end
  end

  logic dir_fault;
  logic dir_fill;

  // Bit 7 of a directory entry marks a large page (reserved at level 4),
  // which is never followed; it faults as a non-present entry does.
  assign dir_fault = dir_error | ~dir_entry[0] | dir_entry[7];
  assign dir_fill  = dir_valid & ~dir_fault & permit[dir_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= dir_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_fill) begin
      fill_level <= level[dir_ctx];
      fill_root  <= root[dir_ctx];
      fill_entry <= dir_entry;
      case (level[dir_ctx])
        3'd4:    fill_prefix <= {18'd0, prefix[dir_ctx][26:18]};
        3'd3:    fill_prefix <= {9'd0, prefix[dir_ctx][26:9]};
        default: fill_prefix <= prefix[dir_ctx];
      endcase
    end
  end

  // ------------------------------------------------------------------ leaf stop
  logic [N-1:0] stop_request;
  logic [N-1:0] stop_grant;
  logic [IB-1:0] stop_index;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      stop_request[c] = ctx_busy[c] & ~done_seen[c] & (state[c] == STATE_STOP);
    end
  end

  assign stop_grant = lowest_one(stop_request);
  assign stop_index = one_hot_index(stop_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_stop_valid <= 1'b0;
    end else begin
      leaf_stop_valid <= stop_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stop_grant != '0) begin
      leaf_stop_ctx   <= 5'(stop_index);
      leaf_stop_code  <= stop_code[stop_index];
      leaf_stop_level <= stop_level[stop_index];
      leaf_stop_pages <= table_two[stop_index] ? first_pages[stop_index] : 9'd0;
    end
  end

  // ------------------------------------------------------------------ walk configuration bank
  // Fields written only when a walk starts sit behind one clock gate per
  // context. They hold data only and are always written before they are read.
  logic [N-1:0] config_clk;
  logic [8:0]   start_first_pages;

  assign start_first_pages = start_spans ? 9'(10'd512 - {1'b0, start_index}) : start_pages;

  for (genvar c = 0; c < N; c++) begin : g_config
    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (start_valid & (start_ctx == 5'(c)))),
      .test_enable (scan_en),
      .gated_clk   (config_clk[c])
    );

    always_ff @(posedge config_clk[c]) begin
      root[c]        <= start_root;
      spans[c]       <= start_spans;
      first_beat[c]  <= start_index[8:3];
      last_beat[c]   <= start_last[8:3];
      first_pages[c] <= start_first_pages;
    end
  end

  // ------------------------------------------------------------------ walk position bank
  // The table frame, its level and the VA prefix change a few times per walk,
  // so they also sit behind per-context clock gates.
  logic [N-1:0] frame_clk;
  logic [N-1:0] prefix_clk;
  logic [N-1:0] result_write;
  logic [N-1:0] miss_write;
  logic [N-1:0] dir_write;
  logic [N-1:0] table_write;
  logic [N-1:0] start_write;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      result_write[c] = result_valid & (result_ctx == 5'(c)) & result_hit & ~lookup_hit[c];
      miss_write[c]   = (state[c] == STATE_LOOKUP) & (lookups_sent[c] == 2'd3)
                      & (lookups_pending[c] == 2'd0) & ~lookup_hit[c];
      dir_write[c]    = (state[c] == STATE_DIR_WAIT) & dir_valid & (dir_ctx == IB'(c)) & ~dir_fault;
      table_write[c]  = (state[c] == STATE_LEAF_AR) & ar_grant[c] & spans[c] & ~table_two[c];
      start_write[c]  = start_valid & (start_ctx == 5'(c));
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_position
    plb_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (rst | result_write[c] | miss_write[c] | dir_write[c]),
      .test_enable (scan_en),
      .gated_clk   (frame_clk[c])
    );

    plb_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (rst | table_write[c] | start_write[c]),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk[c])
    );

    always_ff @(posedge frame_clk[c]) begin
      if (result_write[c]) begin
        frame[c] <= result_entry[51:12];
        level[c] <= result_level - 3'd1;
      end else if (miss_write[c]) begin
        frame[c] <= root[c];
        level[c] <= 3'd4;
      end else begin
        frame[c] <= dir_entry[51:12];
        level[c] <= level[c] - 3'd1;
      end
    end

    always_ff @(posedge prefix_clk[c]) begin
      if (start_write[c]) begin
        prefix[c] <= start_va[47:21];
      end else begin
        prefix[c] <= prefix[c] + 27'd1;
      end
    end
  end

  // ------------------------------------------------------------------ context update
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_busy  <= '0;
      permit    <= '0;
      done_seen <= '0;
      for (int c = 0; c < N; c++) begin
        state[c]           <= STATE_IDLE;
        lookups_sent[c]    <= '0;
        lookups_pending[c] <= '0;
        lookup_hit[c]      <= 1'b0;
        dir_pending[c]     <= 1'b0;
        leaf_pending[c]    <= '0;
      end
    end else begin
      for (int c = 0; c < N; c++) begin
        logic result_here;
        logic dir_here;
        logic leaf_end_here;

        result_here   = result_valid & (result_ctx == 5'(c));
        dir_here      = dir_valid & (dir_ctx == IB'(c));
        leaf_end_here = head_take & head_leaf & head_last & (head_ctx == IB'(c));

        // lookups
        if (lookup_grant[c]) begin
          lookups_sent[c] <= lookups_sent[c] + 2'd1;
        end
        lookups_pending[c] <= lookups_pending[c] + {1'b0, lookup_grant[c]} - {1'b0, result_here};
        if (result_here & result_hit & ~lookup_hit[c]) begin
          lookup_hit[c] <= 1'b1;
        end

        // outstanding reads
        if (ar_grant[c] & ~ar_leaf) begin
          dir_pending[c] <= 1'b1;
        end else if (dir_here) begin
          dir_pending[c] <= 1'b0;
        end
        leaf_pending[c] <= leaf_pending[c]
                         + {1'b0, ar_grant[c] & ar_leaf}
                         - {1'b0, leaf_end_here};

        // walk steps
        case (state[c])
          STATE_LOOKUP: begin
            if (lookups_sent[c] == 2'd3 && lookups_pending[c] == 2'd0) begin
              if (!lookup_hit[c]) begin
                state[c] <= STATE_DIR_AR;
              end else if (level[c] == 3'd1) begin
                state[c] <= STATE_LEAF_AR;
              end else begin
                state[c] <= STATE_DIR_AR;
              end
            end
          end
          STATE_DIR_AR: begin
            if (ar_grant[c]) begin
              state[c] <= STATE_DIR_WAIT;
            end
          end
          STATE_DIR_WAIT: begin
            if (dir_here) begin
              if (dir_fault) begin
                stop_code[c]  <= dir_error ? CODE_TABLE_READ_ERROR : CODE_PAGE_FAULT;
                stop_level[c] <= level[c];
                state[c]      <= STATE_STOP;
              end else begin
                state[c] <= (level[c] == 3'd2) ? STATE_LEAF_AR : STATE_DIR_AR;
              end
            end
          end
          STATE_LEAF_AR: begin
            if (ar_grant[c]) begin
              if (spans[c] & ~table_two[c]) begin
                table_two[c]    <= 1'b1;
                lookups_sent[c] <= '0;
                lookup_hit[c]   <= 1'b0;
                state[c]        <= STATE_LOOKUP;
              end else begin
                state[c] <= STATE_DRAIN;
              end
            end
          end
          STATE_STOP: begin
            if (stop_grant[c]) begin
              state[c] <= STATE_DRAIN;
            end
          end
          default: begin
          end
        endcase

        if (ar_grant[c] & ~ar_leaf) begin
          entry_lane[c] <= ar_table_index[2:0];
        end

        // leaf end and release
        if (leaf_done_valid && leaf_done_ctx == 5'(c)) begin
          done_seen[c] <= 1'b1;
        end
        if (ctx_busy[c] && done_seen[c] && !dir_pending[c] && leaf_pending[c] == 2'd0
            && lookups_pending[c] == 2'd0) begin
          ctx_busy[c] <= 1'b0;
          state[c]    <= STATE_IDLE;
        end

        // allocation
        if (start_valid && start_ctx == 5'(c)) begin
          ctx_busy[c]     <= 1'b1;
          permit[c]       <= 1'b1;
          done_seen[c]    <= 1'b0;
          table_two[c]    <= 1'b0;
          lookups_sent[c] <= '0;
          lookup_hit[c]   <= 1'b0;
          stop_code[c]    <= CODE_LENGTH_ERROR;
          stop_level[c]   <= 3'd0;
          state[c]        <= start_length_error ? STATE_STOP : STATE_LOOKUP;
        end

        if (sweep_start) begin
          permit[c] <= 1'b0;
        end
      end
    end
  end

endmodule
