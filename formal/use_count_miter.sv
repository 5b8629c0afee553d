// ============================================================================
// use_count_miter.sv
// Original and mutant pair with the use-count offset invariant
// ============================================================================

`define ORIGINAL_INBOUND    original.u_inbound
`define MUTANT_INBOUND      mutant.u_inbound
`define ORIGINAL_SCOREBOARD original.g_scoreboard.u_scoreboard
`define MUTANT_SCOREBOARD   mutant.g_scoreboard.u_scoreboard
`define ORIGINAL_RESET      original.u_reset_core
`define MUTANT_RESET        mutant.u_reset_core

module use_count_miter (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_en,
  input  logic            slot_open_valid,
  input  logic [3:0]      slot_open_slot,
  input  logic            walk_end_valid,
  input  logic [3:0]      walk_end_slot,
  input  logic [11:0]     walk_end_bytes,
  input  logic [1:0]      wr_done_valid,
  input  logic [3:0]      wr_done_slot0,
  input  logic [3:0]      wr_done_slot1,
  input  logic [4:0]      wr_done_line0,
  input  logic [4:0]      wr_done_line1,
  input  logic            lst_arvalid,
  input  logic [14:0]     lst_araddr,
  input  logic [7:0]      lst_arid,
  input  logic [7:0]      lst_arlen,
  input  logic [2:0]      lst_arsize,
  input  logic [1:0]      lst_arburst,
  input  logic            lst_rready,
  input  logic [511:0]    rd_data,
  input  logic [1:0]      wq_need,
  input  logic [15:0]     hold_timeout
);

  // ------------------------------------------------------------------ first cycle
  logic first_step = 1'b1;

  always_ff @(posedge clk_core) begin
    first_step <= 1'b0;
  end

  // ------------------------------------------------------------------ both sides
  typedef struct packed {
    logic [15:0]     slot_filling;
    logic [15:0]     slot_done;
    logic            lst_arready;
    logic            lst_rvalid;
    logic [511:0]    lst_rdata;
    logic [7:0]      lst_rid;
    logic [1:0]      lst_rresp;
    logic            lst_rlast;
    logic            rd_valid;
    logic            rd_group;
    logic [7:0]      rd_addr;
    logic [16*2-1:0] slot_state;
    logic            count_read_beat;
    logic            count_read_error;
    logic            count_hold_timeout;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  use_count_side #(.MUTANT(1'b0)) original (
    .clk_core, .rst_core_n, .scan_en,
    .slot_open_valid, .slot_open_slot, .slot_filling (original_out.slot_filling),
    .walk_end_valid, .walk_end_slot, .walk_end_bytes,
    .wr_done_valid, .wr_done_slot0, .wr_done_slot1, .wr_done_line0, .wr_done_line1,
    .slot_done (original_out.slot_done),
    .lst_arvalid, .lst_arready (original_out.lst_arready), .lst_araddr, .lst_arid, .lst_arlen,
    .lst_arsize, .lst_arburst,
    .lst_rvalid (original_out.lst_rvalid), .lst_rready, .lst_rdata (original_out.lst_rdata),
    .lst_rid (original_out.lst_rid), .lst_rresp (original_out.lst_rresp), .lst_rlast (original_out.lst_rlast),
    .rd_valid (original_out.rd_valid), .rd_group (original_out.rd_group), .rd_addr (original_out.rd_addr),
    .rd_data, .wq_need,
    .slot_state (original_out.slot_state), .hold_timeout,
    .count_read_beat (original_out.count_read_beat), .count_read_error (original_out.count_read_error),
    .count_hold_timeout (original_out.count_hold_timeout)
  );

  use_count_side #(.MUTANT(1'b1)) mutant (
    .clk_core, .rst_core_n, .scan_en,
    .slot_open_valid, .slot_open_slot, .slot_filling (mutant_out.slot_filling),
    .walk_end_valid, .walk_end_slot, .walk_end_bytes,
    .wr_done_valid, .wr_done_slot0, .wr_done_slot1, .wr_done_line0, .wr_done_line1,
    .slot_done (mutant_out.slot_done),
    .lst_arvalid, .lst_arready (mutant_out.lst_arready), .lst_araddr, .lst_arid, .lst_arlen,
    .lst_arsize, .lst_arburst,
    .lst_rvalid (mutant_out.lst_rvalid), .lst_rready, .lst_rdata (mutant_out.lst_rdata),
    .lst_rid (mutant_out.lst_rid), .lst_rresp (mutant_out.lst_rresp), .lst_rlast (mutant_out.lst_rlast),
    .rd_valid (mutant_out.rd_valid), .rd_group (mutant_out.rd_group), .rd_addr (mutant_out.rd_addr),
    .rd_data, .wq_need,
    .slot_state (mutant_out.slot_state), .hold_timeout,
    .count_read_beat (mutant_out.count_read_beat), .count_read_error (mutant_out.count_read_error),
    .count_hold_timeout (mutant_out.count_hold_timeout)
  );

`ifdef SCAN_OFF
  // ------------------------------------------------------------------ functional mode
  // With scan_en high the RTL opens the key gates of the hold table but not
  // the wrap flags, so a record's key can be overwritten under a stale flag.
  // Real shifting moves every flop through the chain, which this model does
  // not show, so jobs that set SCAN_OFF claim functional mode only.
  always_comb begin
    scan_off: assume (!scan_en);
  end

`endif
  // ------------------------------------------------------------------ claim
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // ------------------------------------------------------------------ offset of a copy
  // A copy of a use count keeps, in the mutant, the offset that its slot's
  // count has from the original's. The offset is read off the two counts
  // rather than held as a constant, because mutant 98 takes a new one at
  // every reset; no copy survives a reset to see the change.
  function automatic logic offset_kept(
    input logic [7:0] original_copy,
    input logic [7:0] mutant_copy,
    input logic [3:0] slot
  );
    logic [7:0] original_count;
    logic [7:0] mutant_count;
    original_count = `ORIGINAL_SCOREBOARD.use_count[slot];
    mutant_count   = `MUTANT_SCOREBOARD.use_count[slot];
`ifdef WRONG_OFFSET
    // Deliberately wrong: copies equal, as if the counts never differed.
    return mutant_copy == original_copy;
`else
    return 8'(mutant_copy - original_copy) == 8'(mutant_count - original_count);
`endif
  endfunction

  // ------------------------------------------------------------------ wrap flags
  // Release 2.1 has no wrap flags, so its records read as never wrapped.
  logic       original_cur_wrapped;
  logic       mutant_cur_wrapped;
  logic       original_p1_wrapped;
  logic       mutant_p1_wrapped;
  logic       original_cand_wrapped;
  logic       mutant_cand_wrapped;
  logic [7:0] original_queue_wrapped;
  logic [7:0] mutant_queue_wrapped;
  logic [15:0] original_entry_wrapped;
  logic [15:0] mutant_entry_wrapped;

`ifdef WRAP_FLAGS
  assign original_cur_wrapped   = `ORIGINAL_INBOUND.cur_wrapped;
  assign mutant_cur_wrapped     = `MUTANT_INBOUND.cur_wrapped;
  assign original_p1_wrapped    = `ORIGINAL_INBOUND.p1_wrapped;
  assign mutant_p1_wrapped      = `MUTANT_INBOUND.p1_wrapped;
  assign original_cand_wrapped  = `ORIGINAL_INBOUND.cand_wrapped;
  assign mutant_cand_wrapped    = `MUTANT_INBOUND.cand_wrapped;
  assign original_queue_wrapped = `ORIGINAL_INBOUND.queue_wrapped;
  assign mutant_queue_wrapped   = `MUTANT_INBOUND.queue_wrapped;
  assign original_entry_wrapped = `ORIGINAL_INBOUND.entry_wrapped;
  assign mutant_entry_wrapped   = `MUTANT_INBOUND.entry_wrapped;
`else
  assign original_cur_wrapped   = 1'b0;
  assign mutant_cur_wrapped     = 1'b0;
  assign original_p1_wrapped    = 1'b0;
  assign mutant_p1_wrapped      = 1'b0;
  assign original_cand_wrapped  = 1'b0;
  assign mutant_cand_wrapped    = 1'b0;
  assign original_queue_wrapped = '0;
  assign mutant_queue_wrapped   = '0;
  assign original_entry_wrapped = '0;
  assign mutant_entry_wrapped   = '0;
`endif

  // ------------------------------------------------------------------ same power-up
  // The claim pairs each power-up of one side with the same power-up of the
  // other, so the first step starts both from one state.
  logic counts_same;
  logic copies_same;

  always_comb begin
    counts_same = (`ORIGINAL_SCOREBOARD.use_count == `MUTANT_SCOREBOARD.use_count);
    copies_same = (`ORIGINAL_INBOUND.cur.use_count == `MUTANT_INBOUND.cur.use_count)
               && (`ORIGINAL_INBOUND.p1.use_count == `MUTANT_INBOUND.p1.use_count)
               && (`ORIGINAL_INBOUND.cand.use_count == `MUTANT_INBOUND.cand.use_count);
    for (int i = 0; i < 8; i++) begin
      copies_same &= (`ORIGINAL_INBOUND.queue[i].use_count == `MUTANT_INBOUND.queue[i].use_count);
    end
    for (int e = 0; e < 16; e++) begin
      copies_same &= (`ORIGINAL_INBOUND.entry[e].use_count == `MUTANT_INBOUND.entry[e].use_count);
    end
    copies_same &= (original_cur_wrapped == mutant_cur_wrapped)
                && (original_p1_wrapped == mutant_p1_wrapped)
                && (original_cand_wrapped == mutant_cand_wrapped)
                && (original_queue_wrapped == mutant_queue_wrapped)
                && (original_entry_wrapped == mutant_entry_wrapped);
    if (first_step) begin
      power_up_same: assume (counts_same && copies_same);
    end
  end

  // ------------------------------------------------------------------ registers without a use count
  // Each group is asserted, and assumed on the first step, to be the same
  // on both sides.
  logic reset_same;
  logic scoreboard_same;
  logic ar_same;
  logic queue_same;
  logic table_same;
  logic stages_same;
  logic output_same;

  always_comb begin
    reset_same = (`ORIGINAL_RESET.capture == `MUTANT_RESET.capture)
              && (`ORIGINAL_RESET.rst_out == `MUTANT_RESET.rst_out);

    scoreboard_same = (`ORIGINAL_SCOREBOARD.state == `MUTANT_SCOREBOARD.state)
                   && (`ORIGINAL_SCOREBOARD.fill == `MUTANT_SCOREBOARD.fill)
                   && (`ORIGINAL_SCOREBOARD.final_known == `MUTANT_SCOREBOARD.final_known)
                   && (`ORIGINAL_SCOREBOARD.final_bytes == `MUTANT_SCOREBOARD.final_bytes)
`ifdef WRAP_FLAGS
                   && (`ORIGINAL_SCOREBOARD.slot_event == `MUTANT_SCOREBOARD.slot_event)
                   && (`ORIGINAL_SCOREBOARD.line_event_valid == `MUTANT_SCOREBOARD.line_event_valid)
                   && (`ORIGINAL_SCOREBOARD.written_slot0 == `MUTANT_SCOREBOARD.written_slot0)
                   && (`ORIGINAL_SCOREBOARD.written_slot1 == `MUTANT_SCOREBOARD.written_slot1)
`else
                   && (`ORIGINAL_SCOREBOARD.slot_changed == `MUTANT_SCOREBOARD.slot_changed)
`endif
                   && (`ORIGINAL_SCOREBOARD.slot_done == `MUTANT_SCOREBOARD.slot_done)
                   && (`ORIGINAL_SCOREBOARD.chk_result == `MUTANT_SCOREBOARD.chk_result);
    for (int s = 0; s < 16; s++) begin
      scoreboard_same &= (`ORIGINAL_SCOREBOARD.even_lines[s] == `MUTANT_SCOREBOARD.even_lines[s])
                      && (`ORIGINAL_SCOREBOARD.odd_lines[s] == `MUTANT_SCOREBOARD.odd_lines[s]);
    end

    ar_same = (`ORIGINAL_INBOUND.ar_ready_q == `MUTANT_INBOUND.ar_ready_q)
           && (`ORIGINAL_INBOUND.ar_ready_seen == `MUTANT_INBOUND.ar_ready_seen)
           && (`ORIGINAL_INBOUND.ar_valid_in == `MUTANT_INBOUND.ar_valid_in)
           && (`ORIGINAL_INBOUND.ar_q == `MUTANT_INBOUND.ar_q)
           && (`ORIGINAL_INBOUND.ar_size_q == `MUTANT_INBOUND.ar_size_q)
           && (`ORIGINAL_INBOUND.ar_burst_q == `MUTANT_INBOUND.ar_burst_q);

    queue_same = (`ORIGINAL_INBOUND.queue_count == `MUTANT_INBOUND.queue_count)
              && (`ORIGINAL_INBOUND.queue_nonempty == `MUTANT_INBOUND.queue_nonempty)
              && (`ORIGINAL_INBOUND.head_busy == `MUTANT_INBOUND.head_busy)
              && (`ORIGINAL_INBOUND.head_wait == `MUTANT_INBOUND.head_wait)
              && (`ORIGINAL_INBOUND.head_resumed == `MUTANT_INBOUND.head_resumed)
              && (`ORIGINAL_INBOUND.head_line == `MUTANT_INBOUND.head_line)
              && (`ORIGINAL_INBOUND.head_left == `MUTANT_INBOUND.head_left);
    for (int i = 0; i < 8; i++) begin
      queue_same &= (`ORIGINAL_INBOUND.queue[i].id == `MUTANT_INBOUND.queue[i].id)
                 && (`ORIGINAL_INBOUND.queue[i].slot == `MUTANT_INBOUND.queue[i].slot)
                 && (`ORIGINAL_INBOUND.queue[i].line == `MUTANT_INBOUND.queue[i].line)
                 && (`ORIGINAL_INBOUND.queue[i].left == `MUTANT_INBOUND.queue[i].left)
                 && (`ORIGINAL_INBOUND.queue[i].bad == `MUTANT_INBOUND.queue[i].bad);
    end

    table_same = (`ORIGINAL_INBOUND.entry_valid == `MUTANT_INBOUND.entry_valid)
              && (`ORIGINAL_INBOUND.entry_streaming == `MUTANT_INBOUND.entry_streaming)
              && (`ORIGINAL_INBOUND.entry_recheck == `MUTANT_INBOUND.entry_recheck)
              && (`ORIGINAL_INBOUND.entry_timedout == `MUTANT_INBOUND.entry_timedout)
              && (`ORIGINAL_INBOUND.count_hold_timeout == `MUTANT_INBOUND.count_hold_timeout)
              && (`ORIGINAL_INBOUND.cand_valid == `MUTANT_INBOUND.cand_valid)
              && (`ORIGINAL_INBOUND.cand_index == `MUTANT_INBOUND.cand_index)
              && (`ORIGINAL_INBOUND.cand_timedout == `MUTANT_INBOUND.cand_timedout)
              && (`ORIGINAL_INBOUND.cand.id == `MUTANT_INBOUND.cand.id)
              && (`ORIGINAL_INBOUND.cand.slot == `MUTANT_INBOUND.cand.slot)
              && (`ORIGINAL_INBOUND.cand.line == `MUTANT_INBOUND.cand.line)
              && (`ORIGINAL_INBOUND.cand.left == `MUTANT_INBOUND.cand.left)
              && (`ORIGINAL_INBOUND.cand.bad == `MUTANT_INBOUND.cand.bad);
    for (int e = 0; e < 16; e++) begin
      table_same &= (`ORIGINAL_INBOUND.entry_older[e] == `MUTANT_INBOUND.entry_older[e])
                 && (`ORIGINAL_INBOUND.entry_timer[e] == `MUTANT_INBOUND.entry_timer[e])
                 && (`ORIGINAL_INBOUND.entry[e].id == `MUTANT_INBOUND.entry[e].id)
                 && (`ORIGINAL_INBOUND.entry[e].slot == `MUTANT_INBOUND.entry[e].slot)
                 && (`ORIGINAL_INBOUND.entry[e].line == `MUTANT_INBOUND.entry[e].line)
                 && (`ORIGINAL_INBOUND.entry[e].left == `MUTANT_INBOUND.entry[e].left)
                 && (`ORIGINAL_INBOUND.entry[e].bad == `MUTANT_INBOUND.entry[e].bad);
    end

    stages_same = (`ORIGINAL_INBOUND.cur_valid == `MUTANT_INBOUND.cur_valid)
               && (`ORIGINAL_INBOUND.cur_from_entry == `MUTANT_INBOUND.cur_from_entry)
               && (`ORIGINAL_INBOUND.cur_index == `MUTANT_INBOUND.cur_index)
               && (`ORIGINAL_INBOUND.cur_timedout == `MUTANT_INBOUND.cur_timedout)
               && (`ORIGINAL_INBOUND.cur.id == `MUTANT_INBOUND.cur.id)
               && (`ORIGINAL_INBOUND.cur.slot == `MUTANT_INBOUND.cur.slot)
               && (`ORIGINAL_INBOUND.cur.line == `MUTANT_INBOUND.cur.line)
               && (`ORIGINAL_INBOUND.cur.left == `MUTANT_INBOUND.cur.left)
               && (`ORIGINAL_INBOUND.cur.bad == `MUTANT_INBOUND.cur.bad)
               && (`ORIGINAL_INBOUND.p1_valid == `MUTANT_INBOUND.p1_valid)
               && (`ORIGINAL_INBOUND.p1_from_entry == `MUTANT_INBOUND.p1_from_entry)
               && (`ORIGINAL_INBOUND.p1_index == `MUTANT_INBOUND.p1_index)
               && (`ORIGINAL_INBOUND.p1_forced == `MUTANT_INBOUND.p1_forced)
               && (`ORIGINAL_INBOUND.p1.id == `MUTANT_INBOUND.p1.id)
               && (`ORIGINAL_INBOUND.p1.slot == `MUTANT_INBOUND.p1.slot)
               && (`ORIGINAL_INBOUND.p1.line == `MUTANT_INBOUND.p1.line)
               && (`ORIGINAL_INBOUND.p1.left == `MUTANT_INBOUND.p1.left)
               && (`ORIGINAL_INBOUND.p1.bad == `MUTANT_INBOUND.p1.bad)
               && (`ORIGINAL_INBOUND.p2_valid == `MUTANT_INBOUND.p2_valid)
               && (`ORIGINAL_INBOUND.p2 == `MUTANT_INBOUND.p2)
               && (`ORIGINAL_INBOUND.p3_valid == `MUTANT_INBOUND.p3_valid)
               && (`ORIGINAL_INBOUND.p3 == `MUTANT_INBOUND.p3);

    output_same = (`ORIGINAL_INBOUND.rd_valid == `MUTANT_INBOUND.rd_valid)
               && (`ORIGINAL_INBOUND.rd_group == `MUTANT_INBOUND.rd_group)
               && (`ORIGINAL_INBOUND.rd_addr == `MUTANT_INBOUND.rd_addr)
               && (`ORIGINAL_INBOUND.fifo_count == `MUTANT_INBOUND.fifo_count)
               && (`ORIGINAL_INBOUND.fifo_read == `MUTANT_INBOUND.fifo_read)
               && (`ORIGINAL_INBOUND.fifo_write == `MUTANT_INBOUND.fifo_write)
               && (`ORIGINAL_INBOUND.fifo_beat == `MUTANT_INBOUND.fifo_beat)
               && (`ORIGINAL_INBOUND.fifo_data == `MUTANT_INBOUND.fifo_data)
               && (`ORIGINAL_INBOUND.out_valid == `MUTANT_INBOUND.out_valid)
               && (`ORIGINAL_INBOUND.lst_rlast == `MUTANT_INBOUND.lst_rlast)
               && (`ORIGINAL_INBOUND.lst_rid == `MUTANT_INBOUND.lst_rid)
               && (`ORIGINAL_INBOUND.lst_rresp == `MUTANT_INBOUND.lst_rresp)
               && (`ORIGINAL_INBOUND.lst_rdata == `MUTANT_INBOUND.lst_rdata)
               && (`ORIGINAL_INBOUND.count_read_beat == `MUTANT_INBOUND.count_read_beat)
               && (`ORIGINAL_INBOUND.count_read_error == `MUTANT_INBOUND.count_read_error);

`ifdef INVARIANT_109
    // Mutant 109 changes slot 13's count before the first reset too, so its
    // claim starts from a power-up that the synchronizer already holds in
    // reset.
    if (first_step) begin
      power_up_reset: assume (`ORIGINAL_RESET.rst_out);
    end
`endif
    if (first_step) begin
      power_up_registers: assume (reset_same && scoreboard_same && ar_same && queue_same
                                  && table_same && stages_same && output_same);
    end
    reset_kept:      assert (reset_same);
    scoreboard_kept: assert (scoreboard_same);
    ar_kept:         assert (ar_same);
    queue_kept:      assert (queue_same);
    table_kept:      assert (table_same);
    stages_kept:     assert (stages_same);
    output_kept:     assert (output_same);
  end

`ifdef REUSE_SEQUENCE
  // ------------------------------------------------------------------ slot reuse sequence
  // A burst of slot 13 waits behind a FIXED burst, whose beats fill the
  // output FIFO while lst_rready is low, and slot 13 opens 128 times before
  // the burst is checked. The original answers SLVERR, as its copy is 128
  // opens old. Mutant 109 counts in steps of two, so its copy matches again
  // and the burst is held.
  logic [8:0] cycle    = '0;
  logic [1:0] accepted = '0;

  always_ff @(posedge clk_core) begin
    if (cycle != '1) begin
      cycle <= cycle + 9'd1;
    end
    if (lst_arvalid && original_out.lst_arready) begin
      accepted <= accepted + 2'd1;
    end
  end

  always_comb begin
    sequence_inputs: assume ((rst_core_n == (cycle >= 9'd4)) && !scan_en
                             && !walk_end_valid && (wr_done_valid == 2'd0) && (wq_need == 2'd0)
                             && (hold_timeout == 16'hffff)
                             && (lst_arvalid == ((cycle >= 9'd10) && (accepted < 2'd2)))
                             && (lst_arid == 8'(accepted) + 8'd1) && (lst_arsize == 3'd6)
                             && (lst_arburst == ((accepted == 2'd0) ? 2'd0 : 2'd1))
                             && (lst_arlen == ((accepted == 2'd0) ? 8'd7 : 8'd0))
                             && (lst_araddr == {4'd13, 11'd0})
                             && (slot_open_valid == ((cycle >= 9'd30) && (cycle < 9'd158)))
                             && (slot_open_slot == 4'd13)
                             && (lst_rready == (cycle >= 9'd170)));
  end
`endif

`ifndef CLAIM_ONLY
  // ------------------------------------------------------------------ offset of every copy in flight
  // Until the first reset both sides have run the same logic from the same
  // power-up, so every copy keeps its offset, stale or not. From the first
  // reset on a copy is bound only while its holder is valid: the reset
  // clears every valid flag on the edge that gives mutant 98 its new offset,
  // and a stale copy is always written again before it is read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (original.rst_core) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    // The AR register accepts only with room for what is already on its
    // way, and a burst from the AR queue stays at its head until it ends or
    // moves to the hold table, so the queue neither overflows nor pops empty.
    // While a burst streams, the issue stage holds its previous beat.
    if (reset_seen) begin
      queue_flag_kept:  assert (`ORIGINAL_INBOUND.queue_nonempty == (`ORIGINAL_INBOUND.queue_count != 0));
      queue_room_kept:  assert (5'(`ORIGINAL_INBOUND.queue_count) + 5'(`ORIGINAL_INBOUND.ar_ready_seen)
                                + 5'(`ORIGINAL_INBOUND.ar_ready_q) <= 5'd8);
      busy_queued:      assert (!`ORIGINAL_INBOUND.head_busy || (`ORIGINAL_INBOUND.queue_count != 0));
      current_busy:     assert (!`ORIGINAL_INBOUND.cur_valid || `ORIGINAL_INBOUND.cur_from_entry
                                || `ORIGINAL_INBOUND.head_busy);
      issue_busy:       assert (!`ORIGINAL_INBOUND.p1_valid || `ORIGINAL_INBOUND.p1_from_entry
                                || `ORIGINAL_INBOUND.head_busy);
      issue_before:     assert (!`ORIGINAL_INBOUND.cur_valid || !`ORIGINAL_INBOUND.p1_valid
                                || ((`ORIGINAL_INBOUND.p1.left != 8'd0)
                                    && (`ORIGINAL_INBOUND.p1_from_entry == `ORIGINAL_INBOUND.cur_from_entry)
                                    && (`ORIGINAL_INBOUND.p1_index == `ORIGINAL_INBOUND.cur_index)));
      current_queued:   assert (!`ORIGINAL_INBOUND.cur_valid || `ORIGINAL_INBOUND.cur_from_entry
                                || (`ORIGINAL_INBOUND.queue_count != 0));
      issue_queued:     assert (!`ORIGINAL_INBOUND.p1_valid || `ORIGINAL_INBOUND.p1_from_entry
                                || (`ORIGINAL_INBOUND.queue_count != 0));
    end
  end

`ifdef INVARIANT_109
  // ------------------------------------------------------------------ records of slot 13 under mutant 109
  // From the first reset on the mutant's count of slot 13 is 2U+1 (mod 256)
  // where U is the design's, and every other count is equal. A record of
  // slot 13 taken at count c holds 2c+1 in the mutant. The design's flag f
  // is set by an open from 255, the mutant's flag g by an open from 127 or
  // 255, so g follows f. While f is clear the count has not passed 255 since
  // c was taken, so U >= c, and g is clear only while U stays in c's half.
  // The two checks then agree: the design fails on U != c or f, and the
  // mutant on U[6:0] != c[6:0] or g.
  localparam logic [3:0] MUTANT_SLOT = 4'd13;

  // The induction step starts from no power-up of its own, so it is told
  // that only the first step precedes the reset.
  always_comb begin
    reset_from_start: assert (reset_seen || first_step);
  end

  function automatic logic record_kept(
    input logic [7:0] original_copy,
    input logic [7:0] mutant_copy,
    input logic       original_wrapped,
    input logic       mutant_wrapped,
    input logic [3:0] slot
  );
    logic [7:0] count;
    count = `ORIGINAL_SCOREBOARD.use_count[slot];
    if (slot != MUTANT_SLOT) begin
      return (mutant_copy == original_copy) && (mutant_wrapped == original_wrapped);
    end
`ifdef WRONG_109
    // Deliberately wrong: the reading of use_count_reset_odd, one apart.
    return mutant_copy == 8'(original_copy + 8'd1);
`else
    return (mutant_copy == {original_copy[6:0], 1'b1})
        && (!original_wrapped || mutant_wrapped)
        && (original_wrapped || (count >= original_copy))
        && (original_wrapped || (count != original_copy) || !mutant_wrapped)
        && (mutant_wrapped || ((count[7] == original_copy[7]) && (count[6:0] >= original_copy[6:0])));
`endif
  endfunction

`ifdef WRAP_FLAGS
  // The sequencer's registered selects agree with the records that they
  // pick, so a picked record is always one that the claims below bind.
  always_comb begin
    if (reset_seen) begin
      usable_valid: assert (!`ORIGINAL_INBOUND.cand_usable || `ORIGINAL_INBOUND.cand_valid);
      queue_many:   assert (`ORIGINAL_INBOUND.queue_many == (`ORIGINAL_INBOUND.queue_count > 4'd1));
    end
  end
`endif

  for (genvar s = 0; s < 16; s++) begin : g_count_kept
    always_comb begin
      if (reset_seen) begin
        if (4'(s) == MUTANT_SLOT) begin
`ifdef WRONG_109
          count_kept: assert (`MUTANT_SCOREBOARD.use_count[s] == 8'(`ORIGINAL_SCOREBOARD.use_count[s] + 8'd1));
`else
          count_kept: assert (`MUTANT_SCOREBOARD.use_count[s] == {`ORIGINAL_SCOREBOARD.use_count[s][6:0], 1'b1});
`endif
        end else begin
          count_equal: assert (`MUTANT_SCOREBOARD.use_count[s] == `ORIGINAL_SCOREBOARD.use_count[s]);
        end
      end
    end
  end

  always_comb begin
    if (reset_seen && `ORIGINAL_INBOUND.cur_valid) begin
      current_kept: assert (record_kept(`ORIGINAL_INBOUND.cur.use_count, `MUTANT_INBOUND.cur.use_count,
                                        original_cur_wrapped, mutant_cur_wrapped, `ORIGINAL_INBOUND.cur.slot));
    end
    if (reset_seen && `ORIGINAL_INBOUND.p1_valid) begin
      issue_kept: assert (record_kept(`ORIGINAL_INBOUND.p1.use_count, `MUTANT_INBOUND.p1.use_count,
                                      original_p1_wrapped, mutant_p1_wrapped, `ORIGINAL_INBOUND.p1.slot));
    end
    if (reset_seen && `ORIGINAL_INBOUND.cand_valid) begin
      candidate_kept: assert (record_kept(`ORIGINAL_INBOUND.cand.use_count, `MUTANT_INBOUND.cand.use_count,
                                          original_cand_wrapped, mutant_cand_wrapped, `ORIGINAL_INBOUND.cand.slot));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_queue_kept
    always_comb begin
      if (reset_seen && (4'(i) < `ORIGINAL_INBOUND.queue_count)) begin
        queue_kept: assert (record_kept(`ORIGINAL_INBOUND.queue[i].use_count, `MUTANT_INBOUND.queue[i].use_count,
                                        original_queue_wrapped[i], mutant_queue_wrapped[i],
                                        `ORIGINAL_INBOUND.queue[i].slot));
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry_kept
    always_comb begin
      if (reset_seen && `ORIGINAL_INBOUND.entry_valid[e]) begin
        entry_kept: assert (record_kept(`ORIGINAL_INBOUND.entry[e].use_count, `MUTANT_INBOUND.entry[e].use_count,
                                        original_entry_wrapped[e], mutant_entry_wrapped[e],
                                        `ORIGINAL_INBOUND.entry[e].slot));
      end
    end
  end
`else
  always_comb begin
    if (!reset_seen || `ORIGINAL_INBOUND.cur_valid) begin
      current_offset: assert (offset_kept(`ORIGINAL_INBOUND.cur.use_count, `MUTANT_INBOUND.cur.use_count,
                                          `ORIGINAL_INBOUND.cur.slot));
    end
    if (!reset_seen || `ORIGINAL_INBOUND.p1_valid) begin
      issue_offset: assert (offset_kept(`ORIGINAL_INBOUND.p1.use_count, `MUTANT_INBOUND.p1.use_count,
                                        `ORIGINAL_INBOUND.p1.slot));
    end
    if (!reset_seen || `ORIGINAL_INBOUND.cand_valid) begin
      candidate_offset: assert (offset_kept(`ORIGINAL_INBOUND.cand.use_count, `MUTANT_INBOUND.cand.use_count,
                                            `ORIGINAL_INBOUND.cand.slot));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_queue_offset
    always_comb begin
      if (!reset_seen || (4'(i) < `ORIGINAL_INBOUND.queue_count)) begin
        queue_offset: assert (offset_kept(`ORIGINAL_INBOUND.queue[i].use_count, `MUTANT_INBOUND.queue[i].use_count,
                                          `ORIGINAL_INBOUND.queue[i].slot));
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry_offset
    always_comb begin
      if (!reset_seen || `ORIGINAL_INBOUND.entry_valid[e]) begin
        entry_offset: assert (offset_kept(`ORIGINAL_INBOUND.entry[e].use_count, `MUTANT_INBOUND.entry[e].use_count,
                                          `ORIGINAL_INBOUND.entry[e].slot));
      end
    end
  end
`endif
`endif

endmodule
