// ============================================================================
// plb_inbound.sv
// Inbound AXI4 read slave of the list memory
// ============================================================================

module plb_inbound
  import plb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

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

  output logic            chk_valid,
  output logic [3:0]      chk_slot,
  output logic [4:0]      chk_line,
  output logic [7:0]      chk_use,
  output logic            chk_wrapped,
  input  logic [1:0]      chk_result,
  input  logic            wrap_valid,
  input  logic [3:0]      wrap_slot,
  input  logic [16*8-1:0] slot_use,
  input  logic [16*2-1:0] slot_state,
  input  logic [15:0]     slot_event,
  input  logic [1:0]      line_event_valid,
  input  logic [3:0]      line_event_slot0,
  input  logic [3:0]      line_event_slot1,
  input  logic [5:0]      line_event_lines0,
  input  logic [5:0]      line_event_lines1,

  output logic [3:0]      pre_slot,
  output logic [4:0]      pre_line,
  input  logic            pre_hold,

  output logic            rd_valid,
  output logic            rd_group,
  output logic [7:0]      rd_addr,
  input  logic [511:0]    rd_data,
  input  logic [1:0]      wq_need,

  input  logic [15:0]     hold_timeout,
  output logic            count_read_beat,
  output logic            count_read_error,
  output logic            count_hold_timeout
);

  localparam int QUEUE_DEPTH = 8;
  localparam int HOLDS       = 16;
  localparam int FIFO_DEPTH  = 5;

  // A burst in flight: the line of its next beat (bit 8 up means past the
  // slot) and the beats left after that one.
  typedef struct packed {
    logic [7:0] id;
    logic [3:0] slot;
    logic [8:0] line;
    logic [7:0] left;
    logic [7:0] use_count;
    logic       bad;
  } burst_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] resp;
    logic       last;
  } beat_t;

  // ------------------------------------------------------------------ AR register
  // The AR inputs are loaded whenever lst_arready is high, valid or not, so
  // each input goes straight to its flip-flop. The handshake is formed one
  // edge later from the registered copies: the loaded lst_arvalid counts only
  // if lst_arready was high at that edge, because the register holds a stale
  // value while lst_arready is low. For the same reason it needs no reset.
  logic       ar_ready_q;
  logic       ar_ready_seen;
  logic       ar_valid_in;
  logic       ar_valid;
  burst_t     ar_q;
  logic [7:0] ar_use;
  logic [2:0] ar_size_q;
  logic [1:0] ar_burst_q;
  logic       ar_bad;

  assign lst_arready = ar_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready_seen <= 1'b0;
    end else begin
      ar_ready_seen <= ar_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_ready_q) begin
      ar_valid_in <= lst_arvalid;
    end
  end

  assign ar_valid = ar_valid_in && ar_ready_seen;

  always_ff @(posedge clk) begin
    if (ar_ready_q) begin
      ar_q.id        <= lst_arid;
      ar_q.slot      <= lst_araddr[14:11];
      ar_q.line      <= {4'd0, lst_araddr[10:6]};
      ar_q.left      <= lst_arlen;
      ar_q.use_count <= '0;
      ar_q.bad       <= 1'b0;
      ar_size_q      <= lst_arsize;
      ar_burst_q     <= lst_arburst;
    end
  end

  // The burst type is checked after the register, so lst_arsize and
  // lst_arburst go straight to flip-flops.
  assign ar_bad = (ar_burst_q != BURST_INCR) || (ar_size_q != SIZE_64B);

  // The use count is recorded in the cycle after the handshake, from the
  // scoreboard state that the first check also sees.
  assign ar_use = slot_use[8*ar_q.slot +: 8];

  // ------------------------------------------------------------------ wrap flags
  // Each read record carries a flag, kept beside the record and not in it,
  // that is set by a wrap of its slot's use count from the cycle its count
  // is taken. A set flag fails the check whatever the count reads.
  function automatic logic wrap_hit(input logic [3:0] slot);
    return wrap_valid && (wrap_slot == slot);
  endfunction

  // ------------------------------------------------------------------ wake events
  // A burst held at line is checked again only after an event that can
  // change its result: an open or state change of its slot, or a written
  // line that takes the slot's line count past it.
  function automatic logic wakes(input logic [3:0] slot, input logic [8:0] line);
    return slot_event[slot]
        || (line_event_valid[0] && (line_event_slot0 == slot) && (line < {3'd0, line_event_lines0}))
        || (line_event_valid[1] && (line_event_slot1 == slot) && (line < {3'd0, line_event_lines1}));
  endfunction

  logic             head_wrapped;
  logic             sel_wrapped;
  logic             cur_wrapped;
  logic             p1_wrapped;
  logic             cand_wrapped;

  // ------------------------------------------------------------------ AR queue
  burst_t queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_wrapped;
  logic [3:0] queue_count;
  logic       queue_nonempty;
  logic       queue_many;
  logic       queue_pop;
  logic       head_valid;
  burst_t     head;
  logic       head_busy;
  logic       head_wait;
  logic       head_resumed;
  logic [8:0] head_line;
  logic [7:0] head_left;

  burst_t     queue0_burst;
  burst_t     register_burst;

  // A resumed head is always in the queue.
  always_comb begin
    queue0_burst = queue[0];
    if (head_resumed) begin
      queue0_burst.line = head_line;
      queue0_burst.left = head_left;
    end
    register_burst           = ar_q;
    register_burst.use_count = ar_use;
    register_burst.bad       = ar_bad;
  end

  assign head_valid   = queue_nonempty || ar_valid;
  assign head         = queue_nonempty ? queue0_burst : register_burst;
  assign head_wrapped = queue_nonempty && queue_wrapped[0];

  // The burst behind the head may start while the head's last beat is at
  // the check. It is queue place 1, or the AR register when the queue
  // holds only the head.
  logic       next_valid;
  logic [7:0] next_id;

  assign next_valid = queue_many || (queue_nonempty && ar_valid);
  assign next_id    = queue_many ? queue[1].id : ar_q.id;

  // A new burst whose first line would hold goes from the AR register
  // straight into the hold table, so it never takes the issue stage. It
  // must be behind at least two queue places, which keeps the register out
  // of this cycle's pick, and no queue burst of its ID may be ahead of it.
  // Bursts of more than eight beats take their first check in the queue:
  // the two idle cycles of that check are small beside their length, and
  // once woken in the table they would run ahead of the whole queue.
  logic [QUEUE_DEPTH-1:0] queue_same_register;
  logic                   register_same_queue;

  assign pre_slot = ar_q.slot;
  assign pre_line = ar_q.line[4:0];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_same
    assign queue_same_register[i] = (4'(i) < queue_count) && (queue[i].id == ar_q.id);
  end

  assign register_same_queue = |queue_same_register;

  // ------------------------------------------------------------------ hold table
  logic [HOLDS-1:0]   entry_valid;
  logic [HOLDS-1:0]   entry_streaming;
  logic [HOLDS-1:0]   entry_recheck;
  logic [HOLDS-1:0]   entry_timedout;
  logic [HOLDS-1:0]   entry_wrapped;
  logic [HOLDS-1:0]   entry_wrapped_next;
  logic [3:0]         entry_older [HOLDS];
  logic [15:0]        entry_timer [HOLDS];
  burst_t [HOLDS-1:0] entry;

  logic [HOLDS-1:0] entry_ready;
  logic [HOLDS-1:0] entry_follows;
  logic [HOLDS-1:0] entry_same_head;
  logic [HOLDS-1:0] entry_holds_head;
  logic [HOLDS-1:0] entry_same_next;
  logic [HOLDS-1:0] entry_free_slot;
  logic             table_full;
  logic [3:0]       free_index;
  logic             head_blocked;
  logic             head_held_up;
  logic             next_blocked;
  logic [4:0]       head_older;
  logic [4:0]       head_older_left;
  logic [HOLDS-1:0] entry_same_register;
  logic [4:0]       register_older;
  logic [4:0]       register_older_left;

  always_comb begin
    free_index = '0;
    for (int e = HOLDS - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = 4'(e);
      end
    end
  end

  always_comb begin
    head_older     = '0;
    register_older = '0;
    for (int e = 0; e < HOLDS; e++) begin
      head_older     = head_older + 5'(entry_same_head[e]);
      register_older = register_older + 5'(entry_same_register[e]);
    end
  end

  for (genvar e = 0; e < HOLDS; e++) begin : g_entry_view
    assign entry_ready[e]      = entry_valid[e] && !entry_streaming[e] && entry_recheck[e] && (entry_older[e] == 0);
    assign entry_same_head[e]  = entry_valid[e] && (entry[e].id == head.id);
    assign entry_same_next[e]  = entry_valid[e] && (entry[e].id == next_id);
    assign entry_same_register[e] = entry_valid[e] && (entry[e].id == ar_q.id);
    assign entry_free_slot[e]  = (slot_state[2*entry[e].slot +: 2] == SLOT_FREE);
  end

  assign table_full   = &entry_valid;
  assign head_blocked = |entry_same_head;
  assign next_blocked = |entry_same_next;

  // ------------------------------------------------------------------ entry candidate
  // The next hold entry to resume is picked one cycle ahead, so that the
  // table's priority encoder stays off the path into the check.
  logic       cand_valid;
  logic       cand_follows;
  logic       cand_usable;
  logic [3:0] cand_index;
  burst_t     cand;
  logic       cand_timedout;

  // ------------------------------------------------------------------ pipeline registers
  logic       cur_valid;
  logic       cur_from_entry;
  logic [3:0] cur_index;
  logic       cur_timedout;
  burst_t     cur;

  logic       p1_valid;
  logic       p1_from_entry;
  logic [3:0] p1_index;
  logic       p1_forced;
  logic       p1_last;
  logic       p1_entry_last;
  logic       p1_queue_last;
  burst_t     p1;

  logic       p2_valid;
  beat_t      p2;
  logic       p3_valid;
  beat_t      p3;

  logic       out_valid;
  logic [2:0] fifo_count;

  // ------------------------------------------------------------------ sequencer
  logic       hold_now;
  logic       pass_now;
  logic       end_now;
  logic       cancel;
  logic       cur_at_check;
  logic       credit;
  logic       sel_valid;
  logic       sel_start;
  logic       sel_stop_on_hold;
  logic       sel_from_entry;
  logic       sel_from_head;
  logic       sel_from_next;
  logic       sel_from_cand;
  logic [3:0] sel_index;
  logic       sel_timedout;
  burst_t     sel;
  logic       sel_forced;
  logic [2:0] in_flight;

  assign hold_now      = p1_valid && !p1_forced && (chk_result == CHECK_HOLD);
  assign pass_now      = p1_valid && !hold_now;
  assign end_now       = pass_now && p1_last;
  assign cur_at_check  = (cur_from_entry == p1_from_entry) && (!cur_from_entry || (cur_index == p1_index));
  assign cancel        = hold_now && cur_valid && cur_at_check;

  // A head whose only older burst of its ID has its last beat at the check
  // is not held up by it, but it is cancelled if that beat holds.
  for (genvar e = 0; e < HOLDS; e++) begin : g_head_hold
    assign entry_holds_head[e] = entry_same_head[e] && !(p1_entry_last && (p1_index == e[3:0]));
  end

  assign head_held_up = |entry_holds_head;

  assign in_flight = 3'(p1_valid) + 3'(p2_valid) + 3'(p3_valid);
  assign credit    = (4'(in_flight) + 4'(fifo_count) + 4'(out_valid)) <= 4'(FIFO_DEPTH);

  // The source is chosen from registered state only. A burst that starts
  // behind a last beat at the check (the burst behind the queue head, a
  // following candidate, or a head held up only by that beat) is stopped if
  // the beat holds, so hold_now only gates the valid.
  logic take_cur;
  logic take_cand;
  logic take_next;
  logic take_head;

  assign take_cur  = cur_valid;
  assign take_cand = !cur_valid && cand_usable;
  assign take_next = !cur_valid && !cand_usable && p1_queue_last;
  assign take_head = !cur_valid && !cand_usable && !take_next;

  always_comb begin
    sel_start        = 1'b0;
    sel_stop_on_hold = 1'b0;
    sel_from_entry   = 1'b0;
    sel_from_head    = 1'b0;
    sel_from_next    = 1'b0;
    sel_from_cand    = 1'b0;
    sel_index        = cur_index;
    sel_timedout     = 1'b0;
    if (take_cur) begin
      sel_start        = credit;
      sel_stop_on_hold = cur_at_check;
      sel_from_entry   = cur_from_entry;
      sel_from_head    = !cur_from_entry;
      sel_timedout     = cur_timedout;
    end else if (take_cand) begin
      sel_start        = credit;
      sel_stop_on_hold = cand_follows;
      sel_from_entry   = 1'b1;
      sel_from_cand    = 1'b1;
      sel_index        = cand_index;
      sel_timedout     = cand_timedout;
    end else if (take_next) begin
      sel_start        = credit && next_valid && !next_blocked;
      sel_stop_on_hold = 1'b1;
      sel_from_next    = 1'b1;
    end else begin
      sel_start        = credit && head_valid && !head_busy && !head_wait && !head_held_up;
      sel_stop_on_hold = head_blocked;
      sel_from_head    = 1'b1;
    end
  end

  // The burst is one AND-OR of five registered sources, so the check and
  // the bank address see a single mux level.
  logic take_queue0;
  logic take_queue1;
  logic take_register;

  assign take_queue0   = take_head && queue_nonempty;
  assign take_queue1   = take_next && queue_many;
  assign take_register = (take_head && !queue_nonempty) || (take_next && !queue_many);

  assign sel = ({$bits(burst_t){take_cur}} & cur)
             | ({$bits(burst_t){take_cand}} & cand)
             | ({$bits(burst_t){take_queue0}} & queue0_burst)
             | ({$bits(burst_t){take_queue1}} & queue[1])
             | ({$bits(burst_t){take_register}} & register_burst);

  assign sel_wrapped = (take_cur && cur_wrapped)
                    || (take_cand && cand_wrapped)
                    || (take_queue0 && queue_wrapped[0])
                    || (take_queue1 && queue_wrapped[1]);

  assign sel_valid = sel_start && !(hold_now && sel_stop_on_hold);

  // The valids of the candidate and of the burst behind the head on their
  // own, so that the pick and the queue control do not wait for the head's
  // ID compare
  logic cand_offered;
  logic cand_taken;
  logic next_taken;

  assign cand_offered = take_cand && credit;
  assign cand_taken   = cand_offered && !(hold_now && cand_follows);
  assign next_taken   = take_next && credit && next_valid && !next_blocked && !hold_now;

  assign sel_forced = sel.bad || sel.line[8] || (sel.line[7:5] != 0) || sel_timedout;

  // Check, group and bank address are registered together, so the macro
  // read starts before the check result is known.
  assign chk_valid = sel_valid && !sel_forced;
  assign chk_slot  = sel.slot;
  assign chk_line  = sel.line[4:0];
  assign chk_use   = sel.use_count;
  assign chk_wrapped = sel_wrapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= sel_valid && !sel_forced;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      rd_group <= sel.line[0];
      rd_addr  <= {sel.slot, sel.line[4:1]};
    end
  end

  // ------------------------------------------------------------------ current burst
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (sel_valid) begin
      cur_valid <= (sel.left != 0);
    end else if (cancel) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      cur_from_entry <= sel_from_entry;
      cur_index      <= sel_index;
      cur_timedout   <= sel_timedout;
      cur            <= sel;
      cur.line       <= sel.line + 9'd1;
      cur.left       <= sel.left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      cur_wrapped <= sel_wrapped || wrap_hit(sel.slot);
      p1_wrapped  <= sel_wrapped || wrap_hit(sel.slot);
    end else begin
      cur_wrapped <= cur_wrapped || wrap_hit(cur.slot);
      p1_wrapped  <= p1_wrapped || wrap_hit(p1.slot);
    end
  end

  // ------------------------------------------------------------------ issue stage
  // The last beat in the issue stage, split by source, is registered with
  // its valid, because the next burst's source is chosen from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid      <= 1'b0;
      p1_entry_last <= 1'b0;
      p1_queue_last <= 1'b0;
    end else begin
      p1_valid      <= sel_valid;
      p1_entry_last <= sel_valid && sel_from_entry && (sel.left == 8'd0);
      p1_queue_last <= sel_valid && !sel_from_entry && (sel.left == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      p1_from_entry <= sel_from_entry;
      p1_index      <= sel_index;
      p1_forced     <= sel_forced;
      p1_last       <= (sel.left == 8'd0);
      p1            <= sel;
    end
  end

  // ------------------------------------------------------------------ macro read and lane mux stages
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= pass_now;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_now) begin
      p2.id   <= p1.id;
      p2.resp <= (p1_forced || (chk_result == CHECK_ERROR)) ? RESP_SLVERR : RESP_OKAY;
      p2.last <= p1_last;
    end
    if (p2_valid) begin
      p3 <= p2;
    end
  end

  // ------------------------------------------------------------------ queue control
  // An older burst of the head's ID that ends in this cycle no longer counts.
  assign head_older_left     = head_older - 5'(end_now && p1_from_entry && (p1.id == head.id));
  assign register_older_left = register_older - 5'(end_now && p1_from_entry && (p1.id == ar_q.id));

  logic head_to_table;
  logic alloc_from_hold;
  logic alloc_from_head;
  logic alloc_from_register;

  assign alloc_from_hold     = hold_now && !p1_from_entry && !table_full;
  assign head_to_table       = head_valid && queue_nonempty && !head_busy && head_held_up && !table_full;
  assign alloc_from_head     = head_to_table;
  assign alloc_from_register = ar_valid && queue_many && (ar_q.left < 8'd8) && !ar_bad && pre_hold && !register_same_queue
                            && !table_full && !alloc_from_hold && !alloc_from_head;
  assign queue_pop           = (end_now && !p1_from_entry) || alloc_from_hold || head_to_table;

  logic [3:0] queue_count_next;
  logic       queue_push;

  assign queue_push       = ar_valid && !alloc_from_register;
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count    <= '0;
      queue_nonempty <= 1'b0;
      queue_many     <= 1'b0;
      ar_ready_q     <= 1'b0;
    end else begin
      queue_count    <= queue_count_next;
      queue_nonempty <= (queue_count_next != 0);
      queue_many     <= (queue_count_next > 4'd1);
      ar_ready_q     <= (queue_count_next + 4'(ar_ready_q)) < 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (4'(i) == queue_count - 4'(queue_pop))) begin
        queue[i]           <= ar_q;
        queue[i].use_count <= ar_use;
        queue[i].bad       <= ar_bad;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue[i] <= queue[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (4'(i) == queue_count - 4'(queue_pop))) begin
        queue_wrapped[i] <= wrap_hit(ar_q.slot);
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_wrapped[i] <= queue_wrapped[i+1] || wrap_hit(queue[i+1].slot);
      end else begin
        queue_wrapped[i] <= queue_wrapped[i] || wrap_hit(queue[i].slot);
      end
    end
  end

  logic entry_freed;

  assign entry_freed = end_now && p1_from_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_busy    <= 1'b0;
      head_wait    <= 1'b0;
      head_resumed <= 1'b0;
    end else begin
      if (queue_pop) begin
        head_busy    <= next_taken;
        head_wait    <= 1'b0;
        head_resumed <= 1'b0;
      end else if (hold_now && !p1_from_entry) begin
        head_busy    <= 1'b0;
        head_wait    <= !wakes(p1.slot, p1.line);
        head_resumed <= 1'b1;
      end else begin
        if (sel_from_head && sel_valid) begin
          head_busy <= 1'b1;
        end
        if (head_wait && (wakes(head.slot, head.line) || entry_freed)) begin
          head_wait <= 1'b0;
        end
      end
    end
  end

  logic head_hold_clk;

  plb_clock_gate u_head_hold_gate (
    .clk         (clk),
    .enable      (hold_now && !p1_from_entry),
    .test_enable (scan_en),
    .gated_clk   (head_hold_clk)
  );

  always_ff @(posedge head_hold_clk) begin
    head_line <= p1.line;
    head_left <= p1.left;
  end

  // ------------------------------------------------------------------ hold table update
  logic [HOLDS-1:0] entry_expire;
  logic [HOLDS-1:0] expire_first;
  logic [HOLDS-1:0] entry_times_out;

  for (genvar e = 0; e < HOLDS; e++) begin : g_expire
    assign entry_expire[e] = entry_valid[e] && !entry_streaming[e] && !entry_timedout[e] && entry_free_slot[e] && (entry_timer[e] >= hold_timeout);
  end

  // One time-out a cycle keeps the counter pulse exact; another entry that
  // expires in the same cycle follows one cycle later.
  assign expire_first = entry_expire & (~entry_expire + 1'b1);

  // Only an expiry that marks its entry is counted. A resume of the entry in
  // the same cycle takes precedence, and the entry expires again once it
  // waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_hold_timeout <= 1'b0;
    end else begin
      count_hold_timeout <= |entry_times_out;
    end
  end

  for (genvar e = 0; e < HOLDS; e++) begin : g_entry
    logic alloc_here;
    logic resume_here;
    logic rehold_here;
    logic free_here;
    logic older_ends;
    logic waiting;

    assign alloc_here  = (alloc_from_hold || alloc_from_head || alloc_from_register) && (free_index == e[3:0]);
    assign resume_here = cand_taken && (cand_index == e[3:0]);
    assign rehold_here = hold_now && p1_from_entry && (p1_index == e[3:0]);
    assign free_here   = entry_freed && (p1_index == e[3:0]);
    assign older_ends  = entry_freed && entry_valid[e] && (p1_index != e[3:0]) && (entry[e].id == p1.id) && (entry_older[e] != 0);
    assign waiting     = entry_valid[e] && !entry_streaming[e];

    assign entry_times_out[e] = expire_first[e] && !alloc_here && !free_here && !resume_here && !rehold_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e]     <= 1'b0;
        entry_streaming[e] <= 1'b0;
        entry_recheck[e]   <= 1'b0;
        entry_timedout[e]  <= 1'b0;
        entry_timer[e]     <= '0;
      end else if (alloc_here) begin
        entry_valid[e]     <= 1'b1;
        entry_streaming[e] <= 1'b0;
        entry_timedout[e]  <= 1'b0;
        entry_timer[e]     <= '0;
        entry_recheck[e]   <= alloc_from_hold ? wakes(p1.slot, p1.line) : (alloc_from_head && (head_older_left == 0));
      end else if (free_here) begin
        entry_valid[e]     <= 1'b0;
        entry_streaming[e] <= 1'b0;
        entry_recheck[e]   <= 1'b0;
      end else if (resume_here) begin
        entry_streaming[e] <= 1'b1;
        entry_recheck[e]   <= 1'b0;
      end else if (rehold_here) begin
        entry_streaming[e] <= 1'b0;
        entry_recheck[e]   <= wakes(p1.slot, p1.line) || entry_timedout[e];
      end else begin
        if (waiting && (wakes(entry[e].slot, entry[e].line) || (older_ends && (entry_older[e] == 1)) || entry_times_out[e])) begin
          entry_recheck[e] <= 1'b1;
        end
        if (entry_times_out[e]) begin
          entry_timedout[e] <= 1'b1;
        end
        if (waiting && entry_free_slot[e] && !entry_timedout[e] && (entry_timer[e] != 16'hFFFF)) begin
          entry_timer[e] <= entry_timer[e] + 16'd1;
        end
      end
    end

    // The count of older bursts is kept apart from the update above, because
    // an entry that follows its last older burst resumes in the cycle in
    // which that burst ends, and the count must still fall.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_older[e] <= '0;
      end else if (alloc_here) begin
        entry_older[e] <= alloc_from_hold ? 4'd0 : alloc_from_head ? head_older_left[3:0] : register_older_left[3:0];
      end else if (older_ends) begin
        entry_older[e] <= entry_older[e] - 4'd1;
      end
    end

    // The burst key loads only on allocation, its position also on a
    // rehold, so each has a gate of its own.
    logic   key_clk;
    logic   position_clk;
    burst_t alloc_burst;

    assign alloc_burst = alloc_from_hold ? p1 : alloc_from_head ? head : register_burst;

    // The flag with this cycle's wrap is also what the pick loads, so no
    // slot compare follows the candidate mux. The compare is written out,
    // because a continuous assignment would not follow the function's
    // reads of wrap_valid and wrap_slot in simulation.
    assign entry_wrapped_next[e] = entry_wrapped[e] || (wrap_valid && (wrap_slot == entry[e].slot));

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        entry_wrapped[e] <= (alloc_from_hold ? p1_wrapped : alloc_from_head && head_wrapped) || wrap_hit(alloc_burst.slot);
      end else begin
        entry_wrapped[e] <= entry_wrapped_next[e];
      end
    end

    plb_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    plb_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (alloc_here || rehold_here),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge key_clk) begin
      entry[e].id        <= alloc_burst.id;
      entry[e].slot      <= alloc_burst.slot;
      entry[e].use_count <= alloc_burst.use_count;
      entry[e].bad       <= alloc_burst.bad;
    end

    always_ff @(posedge position_clk) begin
      if (alloc_here) begin
        entry[e].line <= alloc_burst.line;
        entry[e].left <= alloc_burst.left;
      end else begin
        entry[e].line <= p1.line;
        entry[e].left <= p1.left;
      end
    end
  end

  // ------------------------------------------------------------------ candidate pick
  // An entry that waits only for older bursts of its ID whose last beats
  // are the one offered now and the one at the check is picked to follow
  // them. The offered beat is taken from the current burst or the
  // candidate registers, ahead of the valid, so a beat that is not taken
  // leaves the issue stage empty and the follower unusable. An offered
  // candidate leaves the pick also when a hold stops it, which keeps
  // hold_now out of the priority encoder; it is picked again later.
  logic             offer_entry_last;
  logic [7:0]       offer_id;
  logic             check_same_offer;
  logic [HOLDS-1:0] pick_mask;
  logic [HOLDS-1:0] pick_first;
  logic [3:0]       pick_index;

  assign offer_entry_last = cur_valid ? (cur_from_entry && (cur.left == 8'd0)) : (cand_usable && (cand.left == 8'd0));
  assign offer_id         = cur_valid ? cur.id : cand.id;
  // With a last beat at the check no current burst is left, so the offer
  // is the candidate.
  assign check_same_offer = p1_entry_last && (p1.id == cand.id);

  for (genvar e = 0; e < HOLDS; e++) begin : g_follow
    assign entry_follows[e] = entry_valid[e] && !entry_streaming[e] && offer_entry_last && (entry[e].id == offer_id)
                            && ((entry_older[e] == 4'd1) || ((entry_older[e] == 4'd2) && check_same_offer));
  end

  always_comb begin
    pick_mask = entry_ready | entry_follows;
    if (cand_offered) begin
      pick_mask[cand_index] = 1'b0;
    end
  end

  assign pick_first = pick_mask & (~pick_mask + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int e = 0; e < HOLDS; e++) begin
      if (pick_first[e]) begin
        pick_index = 4'(e);
      end
    end
  end

  // A candidate that follows the last beat of an older burst of its ID is
  // usable only if that beat is taken into the issue stage in this cycle.
  logic pick_follows;

  assign pick_follows = |(pick_first & ~entry_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid  <= 1'b0;
      cand_usable <= 1'b0;
    end else begin
      cand_valid  <= |pick_mask;
      cand_usable <= (|pick_mask) && (!pick_follows || sel_valid);
    end
  end

  always_ff @(posedge clk) begin
    cand_index    <= pick_index;
    cand_follows  <= pick_follows;
    cand          <= entry[pick_index];
    cand_timedout <= entry_timedout[pick_index];
    cand_wrapped  <= entry_wrapped_next[pick_index];
  end

  // ------------------------------------------------------------------ output FIFO
  beat_t [FIFO_DEPTH-1:0]       fifo_beat;
  logic [FIFO_DEPTH-1:0][511:0] fifo_data;
  logic [2:0]                   fifo_read;
  logic [2:0]                   fifo_write;
  logic                         out_load;
  logic                         fifo_pop;
  logic                         fifo_push;
  logic [511:0]                 p3_data;
  beat_t                        fifo_head_beat;
  logic [511:0]                 fifo_head_data;

  assign out_load  = !out_valid || lst_rready;
  assign fifo_pop  = out_load && (fifo_count != 0);
  assign fifo_push = p3_valid && !(out_load && (fifo_count == 0));
  assign p3_data   = (p3.resp == RESP_OKAY) ? rd_data : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_read  <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= (fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_beat[i] <= p3;
      fifo_data[i] <= p3_data;
    end
  end

  always_comb begin
    fifo_head_beat = fifo_beat[0];
    fifo_head_data = fifo_data[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      if (fifo_read == 3'(i)) begin
        fifo_head_beat = fifo_beat[i];
        fifo_head_data = fifo_data[i];
      end
    end
  end

  // ------------------------------------------------------------------ output register
  // lst_rready holds this register in the same cycle, as AXI4 requires.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      lst_rlast <= 1'b0;
    end else if (out_load) begin
      out_valid <= (fifo_count != 0) || p3_valid;
      if (fifo_count != 0) begin
        lst_rlast <= fifo_head_beat.last;
      end else if (p3_valid) begin
        lst_rlast <= p3.last;
      end
    end
  end

  logic out_data_clk;

  plb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && ((fifo_count != 0) || p3_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (fifo_count != 0) begin
      lst_rid   <= fifo_head_beat.id;
      lst_rresp <= fifo_head_beat.resp;
      lst_rdata <= fifo_head_data;
    end else begin
      lst_rid   <= p3.id;
      lst_rresp <= p3.resp;
      lst_rdata <= p3_data;
    end
  end

  assign lst_rvalid = out_valid;

  // ------------------------------------------------------------------ counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_read_beat  <= 1'b0;
      count_read_error <= 1'b0;
    end else begin
      count_read_beat  <= out_valid && lst_rready;
      count_read_error <= out_valid && lst_rready && (lst_rresp == RESP_SLVERR);
    end
  end

endmodule
