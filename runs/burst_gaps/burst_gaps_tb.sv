// ============================================================================
// burst_gaps_tb.sv
// Probe of the idle cycles between list bursts on lst_, read path units only
// ============================================================================
//
// A cycle is lost when no beat passes the check one edge later although a
// burst could start in it: a burst that is handshaken, whose older bursts of
// its ID have all passed their last beat (the one at the check in that cycle
// included) and whose next line would pass the check (OKAY or SLVERR). Each
// lost cycle goes to the first class in classify() whose rule explains it.
//
// Plusargs: +mode=0 the report's case, 1 the random sweep, 2 to 9 the
// directed cases (see the initial block at the end), +show_class=K prints
// the first lost cycles of class K and +show_delay=D the first resumes that
// pass D cycles after their line became readable.

`timescale 1ns/1ps

module burst_gaps_tb;
  import plb_pkg::*;

  // ------------------------------------------------------------------ clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  // Stimulus changes at the falling edge and monitors sample at the rising
  // edge. A task that drove or sampled a port right after the rising edge
  // raced with the registers of that edge, and under Verilator its AR request
  // and lst_arready were seen at different edges by the bench and the inbound.
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------ wires
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [3:0]   line_slot = '0;
  logic [4:0]   line_index = '0;
  logic [511:0] line_data = '0;

  logic         slot_open_valid = 1'b0;
  logic [3:0]   slot_open_slot = '0;
  logic [15:0]  slot_filling;
  logic [15:0]  slot_done;

  logic         walk_end_valid = 1'b0;
  logic [3:0]   walk_end_slot = '0;
  logic [11:0]  walk_end_bytes = '0;

  logic [1:0]   wr_done_valid;
  logic [3:0]   wr_done_slot0;
  logic [3:0]   wr_done_slot1;
  logic [4:0]   wr_done_line0;
  logic [4:0]   wr_done_line1;
  logic [1:0]   wq_need;

  logic         rd_valid;
  logic         rd_group;
  logic [7:0]   rd_addr;
  logic [511:0] rd_data;

  logic         chk_valid;
  logic [3:0]   chk_slot;
  logic [4:0]   chk_line;
  logic [7:0]   chk_use;
  logic         chk_wrapped;
  logic [1:0]   chk_result;
  logic         wrap_valid;
  logic [3:0]   wrap_slot;
  logic [127:0] slot_use;
  logic [31:0]  slot_state;
  logic [15:0]  slot_event;
  logic [1:0]   line_event_valid;
  logic [3:0]   line_event_slot0;
  logic [3:0]   line_event_slot1;
  logic [5:0]   line_event_lines0;
  logic [5:0]   line_event_lines1;
  logic [3:0]   pre_slot;
  logic [4:0]   pre_line;
  logic         pre_hold;

  logic         lst_arvalid = 1'b0;
  logic         lst_arready;
  logic [14:0]  lst_araddr = '0;
  logic [7:0]   lst_arid = '0;
  logic [7:0]   lst_arlen = '0;
  logic [2:0]   lst_arsize = SIZE_64B;
  logic [1:0]   lst_arburst = BURST_INCR;
  logic         lst_rvalid;
  logic         lst_rready = 1'b1;
  logic [511:0] lst_rdata;
  logic [7:0]   lst_rid;
  logic [1:0]   lst_rresp;
  logic         lst_rlast;

  logic [15:0]  hold_timeout = HOLD_TIMEOUT_RESET;
  logic         count_read_beat;
  logic         count_read_error;
  logic         count_hold_timeout;

  // ------------------------------------------------------------------ units
  plb_list_mem u_list_mem (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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


  // ------------------------------------------------------------------ bursts
  typedef struct {
    int id;
    int slot;
    int line;
    int beats;
    int ar_cycle;
    int passed;
    bit bad;
    int held_line;
    int held_cycle;
    int older_end_cycle;
    int entry_path;
  } record_t;

  record_t bursts [$];

  // Bytes of a line are readable as the check of section 5.3 of the
  // interface reads them; a line past 31 and a bad burst pass as SLVERR.
  function automatic bit line_passes(int slot, int line);
    if (line > 31) return 1'b1;
    if (u_scoreboard.state[slot] == SLOT_DONE) return 1'b1;
    if (u_scoreboard.state[slot] == SLOT_FILLING) return (line + 1) * 64 <= u_scoreboard.fill[slot];
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------ classes of lost cycles
  // The first five classes are lost cycles around a hold, named by the check
  // that held. Around means the cycle of the hold at the check, the cycle
  // whose issued beat holds, and the cycle after the hold.
  localparam int KINDS   = 5;
  localparam int CLASSES = 11;
  localparam string CLASS_NAME [CLASSES] = '{
    "first_check",       // first check of a burst of the AR queue
    "older_end_check",   // check of a hold entry after an older burst of its ID ended
    "unwritten_line",    // a burst that passed beats reaches a line not yet written
    "woken_hold",        // a hold entry checked again with no older end, and it holds again
    "full_table_check",  // the AR queue head, held before, checked again while the table was full
    "table_full",        // the hold table is full
    "just_readable",     // every burst that could start became readable less than 4 cycles ago
    "queue_move",        // the queue burst in front must first move into the hold table
    "one_beat_between",  // a one-beat burst of another ID took the pick from a waiting follower
    "late_move",         // a queue head moved into the hold table as its older burst's last beat left
    "unclassified"
  };
  localparam string PLACE_NAME [3] = '{"hold at check", "held beat", "after hold"};

  // Why a burst did not go from the AR register straight into the hold table
  localparam int PATHS = 8;
  localparam string PATH_NAME [PATHS] = '{
    "direct",            // moved straight into the hold table
    "pre_check_passed",  // its first line was readable at the pre-check
    "bad_burst",
    "queue_below_two",   // fewer than two queue places taken
    "same_id_in_queue",
    "table_full",
    "other_entry",       // another burst entered the table in that cycle
    "unexplained"
  };

  int   lost [CLASSES];
  int   lost_full = 0;
  int   full_cycles = 0;
  int   lost_place [KINDS][3];
  int   holds [KINDS];
  int   stopped [KINDS];
  int   hold_kind [$];
  int   hold_lost [$];
  int   hold_size [KINDS][8];
  int   first_path [PATHS];
  int   ar_path [PATHS];
  int   resume_delay [16];
  int   resume_delay_busy = 0;
  int   last_pass_cycle = -1;
  int   beats_passed = 0;
  int   readable_since [16][32];
  int   shown = 0;
  int   show_class = -1;
  int   shown_class = 0;
  int   show_delay = -1;
  int   shown_delay = 0;
  string history [$];

  // What a cycle was, kept until the next edge tells whether its beat passed.
  typedef struct {
    bit possible;
    bit just_readable;
    bit hold_now;
    int hold_ref;
    bit sel_valid;
    bit table_full;
    bit queue_move;
    bit one_beat_other;
    bit alloc_from_head;
    string text;
  } cycle_t;

  cycle_t now_c, last_c, before_c;
  int     now_hold_ref = -1;
  bit     older_alloc_from_head = 1'b0;

  function automatic int from_hold(int ref_index, int place);
    int k;
    k = hold_kind[ref_index];
    hold_lost[ref_index]++;
    lost_place[k][place]++;
    return k;
  endfunction

  function automatic int classify();
    if (last_c.hold_now)                                      return from_hold(last_c.hold_ref, 0);
    if (last_c.sel_valid && u_inbound.hold_now)               return from_hold(now_hold_ref, 1);
    if (before_c.hold_now)                                    return from_hold(before_c.hold_ref, 2);
    if (last_c.table_full)                                    return 5;
    if (last_c.just_readable)                                 return 6;
    if (last_c.queue_move)                                    return 7;
    if (before_c.one_beat_other)                              return 8;
    if (before_c.alloc_from_head || older_alloc_from_head)    return 9;
    return 10;
  endfunction

  // The kind of a hold, from the burst's own record: a hold at a line that
  // the burst held at before is a recheck, and which one depends on where it
  // waited and whether an older burst of its ID ended since it last held.
  function automatic int hold_kind_of(int k, int line, bit from_entry);
    bit recheck;
    bit older_ended;
    recheck     = (bursts[k].held_line == line);
    older_ended = bursts[k].older_end_cycle > (recheck ? bursts[k].held_cycle : bursts[k].ar_cycle);
    if (!recheck && bursts[k].passed > 0) return 2;
    if (!from_entry) return recheck ? 4 : 0;
    return older_ended ? 1 : 3;
  endfunction



  always @(posedge clk) begin
    int k;
    if (rst) begin
      last_c = '{default: 0};
      before_c = '{default: 0};
      older_alloc_from_head = 1'b0;
      for (int s = 0; s < 16; s++) for (int l = 0; l < 32; l++) readable_since[s][l] = -1;
    end else begin
      for (int s = 0; s < 16; s++) for (int l = 0; l < 32; l++) begin
        if (line_passes(s, l)) begin
          if (readable_since[s][l] < 0) readable_since[s][l] = cycle;
        end else begin
          readable_since[s][l] = -1;
        end
      end

      // Hold at the check in this cycle
      now_hold_ref = -1;
      if (u_inbound.hold_now) begin
        int kind;
        k = -1;
        foreach (bursts[i]) if (k < 0 && bursts[i].id == u_inbound.p1.id && bursts[i].passed < bursts[i].beats) k = i;
        if (k < 0) $fatal(1, "cycle %0d: a beat of ID %0d held with no open burst", cycle, u_inbound.p1.id);
        kind = hold_kind_of(k, int'(u_inbound.p1.line), u_inbound.p1_from_entry);
        if (kind == 0) first_path[bursts[k].entry_path]++;
        if (kind == 3 && shown < 20) begin
          shown++;
          $display("WOKEN HOLD cycle %0d: ID %0d slot %0d line %0d, held before at line %0d in cycle %0d", cycle,
                   bursts[k].id, bursts[k].slot, u_inbound.p1.line, bursts[k].held_line, bursts[k].held_cycle);
          foreach (history[i]) $display("  %s", history[i]);
        end
        holds[kind]++;
        if (u_inbound.sel_start && u_inbound.sel_stop_on_hold) stopped[kind]++;
        hold_kind.push_back(kind);
        hold_lost.push_back(0);
        now_hold_ref = hold_kind.size() - 1;
        bursts[k].held_line  = int'(u_inbound.p1.line);
        bursts[k].held_cycle = cycle;
      end

      // The cycle before this one lost its issue slot if a burst could have
      // started and no beat passes the check now.
      if (last_c.possible && !u_inbound.pass_now) begin
        k = classify();
        lost[k]++;
        if (last_c.table_full) lost_full++;
        if (k == CLASSES - 1 && shown < 20) begin
          shown++;
          $display("UNCLASSIFIED cycle %0d:%s", cycle - 1, last_c.text);
          foreach (history[i]) $display("  %s", history[i]);
        end
        if (k == show_class && shown_class < 4) begin
          shown_class++;
          $display("CLASS %s cycle %0d:%s", CLASS_NAME[k], cycle - 1, last_c.text);
          foreach (history[i]) $display("  %s", history[i]);
        end
      end

      // Beats passing the check in this cycle
      if (u_inbound.pass_now) begin
        beats_passed++;
        k = -1;
        foreach (bursts[i]) if (k < 0 && bursts[i].id == u_inbound.p1.id && bursts[i].passed < bursts[i].beats) k = i;
        if (k < 0) $fatal(1, "cycle %0d: a beat of ID %0d passed with no open burst", cycle, u_inbound.p1.id);
        if (bursts[k].slot != u_inbound.p1.slot || 9'(bursts[k].line + bursts[k].passed) != u_inbound.p1.line)
          $fatal(1, "cycle %0d: beat of ID %0d slot %0d line %0d, expected slot %0d line %0d",
                 cycle, u_inbound.p1.id, u_inbound.p1.slot, u_inbound.p1.line, bursts[k].slot, bursts[k].line + bursts[k].passed);
        // Resume of a held burst, timed from its line becoming readable
        if (bursts[k].held_line == int'(u_inbound.p1.line) && bursts[k].held_line < 32) begin
          int since;
          since = readable_since[bursts[k].slot][bursts[k].held_line];
          if (since >= 0 && last_pass_cycle >= since) resume_delay_busy++;
          else if (since >= 0) resume_delay[(cycle - since) > 15 ? 15 : cycle - since]++;
          if (since >= 0 && last_pass_cycle < since && cycle - since == show_delay && shown_delay < 4) begin
            shown_delay++;
            $display("RESUME cycle %0d: ID %0d slot %0d line %0d readable from cycle %0d", cycle,
                     bursts[k].id, bursts[k].slot, bursts[k].held_line, since);
            foreach (history[i]) $display("  %s", history[i]);
          end
        end
        last_pass_cycle = cycle;
        bursts[k].passed++;
        if (bursts[k].passed == bursts[k].beats) begin
          for (int j = k + 1; j < bursts.size(); j++) if (bursts[j].id == bursts[k].id) bursts[j].older_end_cycle = cycle;
        end
      end

      // Could a burst start in this cycle?
      now_c = '{default: 0};
      now_c.just_readable = 1'b1;
      for (int i = 0; i < bursts.size(); i++) begin
        bit older;
        int n;
        if (bursts[i].passed == bursts[i].beats || bursts[i].ar_cycle >= cycle) continue;
        older = 1'b0;
        for (int j = 0; j < i; j++) if (bursts[j].id == bursts[i].id && bursts[j].passed < bursts[j].beats) older = 1'b1;
        if (older) continue;
        n = bursts[i].line + bursts[i].passed;
        if (!bursts[i].bad && !line_passes(bursts[i].slot, n)) continue;
        now_c.possible = 1'b1;
        if (bursts[i].bad || n > 31 || cycle - readable_since[bursts[i].slot][n] >= 4) now_c.just_readable = 1'b0;
        now_c.text = {now_c.text, $sformatf(" [ID %0d slot %0d line %0d, %0d of %0d passed]",
                      bursts[i].id, bursts[i].slot, n, bursts[i].passed, bursts[i].beats)};
      end
      now_c.possible        = now_c.possible && u_inbound.credit;
      now_c.hold_now        = u_inbound.hold_now;
      now_c.hold_ref        = now_hold_ref;
      now_c.sel_valid       = u_inbound.sel_valid;
      now_c.table_full      = u_inbound.table_full;
      if (u_inbound.table_full) full_cycles++;
      now_c.queue_move      = (u_inbound.take_head && u_inbound.head_valid && !u_inbound.head_busy && u_inbound.head_held_up)
                           || (u_inbound.take_next && u_inbound.next_valid && u_inbound.next_blocked);
      now_c.one_beat_other  = u_inbound.p1_entry_last && u_inbound.take_cand && u_inbound.sel_valid
                           && (u_inbound.sel.left == 0) && (u_inbound.sel.id != u_inbound.p1.id);
      now_c.alloc_from_head = u_inbound.alloc_from_head;
      older_alloc_from_head = before_c.alloc_from_head;
      before_c = last_c;
      last_c   = now_c;

      history.push_back($sformatf("c%0d sel %0d [cur %0d cand %0d next %0d head %0d] ID %0d slot %0d line %0d left %0d | check %0d ID %0d line %0d last %0d entry %0d hold %0d | queue %0d head busy %0d wait %0d held up %0d ar %0d pre %0d direct %0d | entries %b recheck %b ready %b follow %b | slot ev %h line ev %b %0d:%0d %0d:%0d",
        cycle, u_inbound.sel_valid, u_inbound.take_cur, u_inbound.take_cand, u_inbound.take_next, u_inbound.take_head,
        u_inbound.sel.id, u_inbound.sel.slot, u_inbound.sel.line, u_inbound.sel.left,
        u_inbound.p1_valid, u_inbound.p1.id, u_inbound.p1.line, u_inbound.p1_last, u_inbound.p1_from_entry, u_inbound.hold_now,
        u_inbound.queue_count, u_inbound.head_busy, u_inbound.head_wait, u_inbound.head_held_up,
        u_inbound.ar_valid, u_inbound.pre_hold, u_inbound.alloc_from_register,
        u_inbound.entry_valid, u_inbound.entry_recheck, u_inbound.entry_ready, u_inbound.entry_follows,
        slot_event, line_event_valid, line_event_slot0, line_event_lines0, line_event_slot1, line_event_lines1));
      if (history.size() > 8) void'(history.pop_front());

      // The AR register in the cycle after the handshake, and why its burst
      // did or did not move straight into the hold table
      if (u_inbound.ar_valid) begin
        int path;
        if (bursts.size() == 0 || bursts[$].ar_cycle != cycle - 1) $fatal(1, "cycle %0d: AR register without a handshake", cycle);
        if (u_inbound.alloc_from_register)                                       path = 0;
        else if (!u_inbound.pre_hold)                                            path = 1;
        else if (u_inbound.ar_bad)                                               path = 2;
        else if (!u_inbound.queue_many)                                          path = 3;
        else if (u_inbound.register_same_queue)                                  path = 4;
        else if (u_inbound.table_full)                                           path = 5;
        else if (u_inbound.alloc_from_hold || u_inbound.alloc_from_head)         path = 6;
        else                                                                     path = 7;
        bursts[$].entry_path = path;
        ar_path[path]++;
      end

      if (lst_arvalid && lst_arready) begin
        record_t r;
        r.id = lst_arid; r.slot = lst_araddr[14:11]; r.line = lst_araddr[10:6]; r.beats = lst_arlen + 1;
        r.ar_cycle = cycle; r.passed = 0; r.bad = (lst_arburst != BURST_INCR);
        r.held_line = -1; r.held_cycle = -1; r.older_end_cycle = -1; r.entry_path = 7;
        bursts.push_back(r);
      end
    end
  end

  // ------------------------------------------------------------------ R log
  int r_cycle [$];
  int r_id [$];
  bit r_last [$];

  always @(posedge clk) begin
    if (!rst && lst_rvalid && lst_rready) begin
      r_cycle.push_back(cycle);
      r_id.push_back(lst_rid);
      r_last.push_back(lst_rlast);
    end
  end

  task automatic clear_r_log();
    r_cycle.delete();
    r_id.delete();
    r_last.delete();
  endtask

  // The beats on lst_ as IDs (L on a last beat), with the idle cycles between.
  function automatic string r_beats();
    string t;
    t = "";
    for (int i = 0; i < r_cycle.size(); i++) begin
      if (i > 0 && r_cycle[i] - r_cycle[i-1] > 1) t = {t, $sformatf("(%0d idle) ", r_cycle[i] - r_cycle[i-1] - 1)};
      t = {t, $sformatf("%0d%s ", r_id[i], r_last[i] ? "L" : "")};
    end
    return t;
  endfunction

  function automatic int r_idle();
    int n;
    n = 0;
    for (int i = 1; i < r_cycle.size(); i++) n += r_cycle[i] - r_cycle[i-1] - 1;
    return n;
  endfunction

  // ------------------------------------------------------------------ drivers
  task automatic open_slot(int slot);
    slot_open_valid <= 1'b1;
    slot_open_slot  <= 4'(slot);
    @(negedge clk);
    slot_open_valid <= 1'b0;
  endtask

  // line_ready follows line_index through a continuous assignment, which may
  // not have caught up with a new line_index in the same time step, so the
  // wait reads the state of the group's line queue instead.
  task automatic write_line(int slot, int line);
    line_valid = 1'b1;
    line_slot  = 4'(slot);
    line_index = 5'(line);
    line_data  = {16{32'(slot * 100 + line)}};
    while (u_list_mem.queue_valid[line % 2][3]) @(negedge clk);
    @(negedge clk);
    line_valid = 1'b0;
  endtask

  task automatic end_walk(int slot, int bytes);
    walk_end_valid <= 1'b1;
    walk_end_slot  <= 4'(slot);
    walk_end_bytes <= 12'(bytes);
    @(negedge clk);
    walk_end_valid <= 1'b0;
  endtask

  task automatic ar(int id, int slot, int line, int beats, bit bad = 1'b0);
    lst_arvalid = 1'b1;
    lst_arid    = 8'(id);
    lst_araddr  = {4'(slot), 5'(line), 6'd0};
    lst_arlen   = 8'(beats - 1);
    lst_arburst = bad ? 2'd0 : BURST_INCR;
    lst_arsize  = SIZE_64B;
    while (!lst_arready) @(negedge clk);
    @(negedge clk);
    lst_arvalid = 1'b0;
  endtask

  task automatic all_done();
    int  start;
    bit  open;
    start = cycle;
    do begin
      @(negedge clk);
      open = 1'b0;
      foreach (bursts[i]) if (bursts[i].passed < bursts[i].beats) open = 1'b1;
    end while (open && cycle - start < 50000);
    if (open) begin
      foreach (bursts[i]) if (bursts[i].passed < bursts[i].beats)
        $display("open burst ID %0d slot %0d line %0d, %0d of %0d passed", bursts[i].id, bursts[i].slot, bursts[i].line, bursts[i].passed, bursts[i].beats);
      $fatal(1, "bursts still open after 50,000 cycles");
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    bursts.delete();
    @(negedge clk);
  endtask

  // Full lists of 32 lines in slots 8 to 15
  task automatic fill_done_slots();
    for (int s = 8; s < 16; s++) begin
      open_slot(s);
      for (int l = 0; l < 32; l++) write_line(s, l);
      end_walk(s, 2048);
    end
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------------ directed cases
  // Mode 0: the case of the report. Slots 12 to 15 hold finished lists,
  // slot 4 fills; two bursts hold on its line 0 and nine wait in the hold
  // table behind them for ID order.
  task automatic report_case();
    fill_done_slots();
    open_slot(4);
    repeat (2) @(negedge clk);
    clear_r_log();
    ar(85, 4, 0, 1);  ar(86, 4, 0, 1);  ar(85, 15, 15, 4); ar(85, 14, 15, 2);
    ar(86, 12, 18, 3); ar(86, 14, 6, 3); ar(86, 15, 21, 4); ar(85, 14, 6, 2);
    ar(86, 14, 21, 1); ar(85, 12, 14, 2); ar(85, 15, 0, 4);
    repeat (30) @(negedge clk);
    write_line(4, 0);
    end_walk(4, 64);
    all_done();
    $display("CASE report: %s", r_beats());
  endtask

  // Mode 2: E (ID 1, e_beats beats) holds on slot 4 line 0 and resumes when
  // lines 0 to 3 are written; H (ID 1, two beats of a finished list) is
  // handshaken offset cycles after the first write starts.
  task automatic late_move_case(int offset, int e_beats);
    fill_done_slots();
    open_slot(4);
    repeat (2) @(negedge clk);
    ar(1, 4, 0, e_beats);
    repeat (20) @(negedge clk);
    clear_r_log();
    fork
      begin
        for (int l = 0; l < 4; l++) write_line(4, l);
        end_walk(4, 256);
      end
      begin
        repeat (offset) @(negedge clk);
        ar(1, 12, 3, 2);
      end
    join
    all_done();
    $display("CASE late_move e_beats %0d offset %0d: %s", e_beats, offset, r_beats());
  endtask

  // Mode 3: A (ID 0, a_beats beats) from the AR queue, then n_blocked bursts
  // of ID 1 that must wait behind a held burst of ID 1, then C (ID 2) and
  // D (ID 3), all of finished lists.
  task automatic queue_move_case(int n_blocked, int a_beats);
    fill_done_slots();
    open_slot(4);
    repeat (2) @(negedge clk);
    ar(1, 4, 9, 1);
    repeat (20) @(negedge clk);
    clear_r_log();
    ar(0, 12, 0, a_beats);
    for (int i = 0; i < n_blocked; i++) ar(1, 13, i, 1);
    ar(2, 14, 0, 2);
    ar(3, 15, 0, 2);
    repeat (40) @(negedge clk);
    $display("CASE queue_move blocked %0d a_beats %0d: %s", n_blocked, a_beats, r_beats());
    write_line(4, 0);
    end_walk(4, 64);
    all_done();
  endtask

  // Mode 4: A (ID 0, 8 beats) streams from the hold table after a write;
  // n_blocked bursts of ID 1 that must wait behind a held burst of ID 1,
  // then C (ID 2), are handshaken offset cycles after the writes start.
  task automatic queue_move_behind_entry_case(int offset, int n_blocked);
    fill_done_slots();
    open_slot(4);
    open_slot(5);
    repeat (2) @(negedge clk);
    ar(1, 4, 9, 1);
    ar(0, 5, 0, 8);
    repeat (20) @(negedge clk);
    clear_r_log();
    fork
      begin
        for (int l = 0; l < 8; l++) write_line(5, l);
        end_walk(5, 512);
      end
      begin
        repeat (offset) @(negedge clk);
        for (int i = 0; i < n_blocked; i++) ar(1, 13, i, 1);
        ar(2, 14, 0, 2);
      end
    join
    repeat (40) @(negedge clk);
    $display("CASE queue_move_behind_entry blocked %0d offset %0d: %s", n_blocked, offset, r_beats());
    write_line(4, 0);
    end_walk(4, 64);
    all_done();
  endtask

  // Mode 5: A (ID 0) from the AR queue, then H (ID 1, h_beats beats) whose
  // line is not written, then C (ID 2) and D (ID 3) of finished lists.
  task automatic held_case(int h_beats, int a_beats);
    fill_done_slots();
    open_slot(4);
    repeat (4) @(negedge clk);
    clear_r_log();
    ar(0, 12, 0, a_beats);
    ar(1, 4, 9, h_beats);
    ar(2, 14, 0, 2);
    ar(3, 15, 0, 2);
    repeat (40) @(negedge clk);
    $display("CASE held h_beats %0d a_beats %0d: %s", h_beats, a_beats, r_beats());
    write_line(4, 0);
    end_walk(4, 64);
    all_done();
  endtask

  // Mode 6: H (ID 1, h_beats beats) waits for slot 4 line 20 while lines 0
  // to 19 are written, one every gap + 1 cycles or so, and forty 4-beat
  // bursts of finished lists (IDs 2 to 5) stream.
  task automatic recheck_case(int gap, int h_beats);
    fill_done_slots();
    open_slot(4);
    repeat (2) @(negedge clk);
    ar(1, 4, 20, h_beats);
    repeat (20) @(negedge clk);
    clear_r_log();
    fork
      begin
        for (int i = 0; i < 40; i++) ar(2 + i % 4, 8 + i % 8, (i * 3) % 28, 4);
      end
      begin
        repeat (10) @(negedge clk);
        for (int l = 0; l < 20; l++) begin
          repeat (gap) @(negedge clk);
          write_line(4, l);
        end
      end
    join
    repeat (60) @(negedge clk);
    $display("CASE recheck gap %0d h_beats %0d: %0d beats, %0d idle cycles", gap, h_beats, r_cycle.size(), r_idle());
    for (int l = 20; l < 32; l++) write_line(4, l);
    end_walk(4, 2048);
    all_done();
  endtask

  // Mode 7: H (ID 1, h_beats beats) waits in the hold table for slot 4 line
  // 0. Lines 0 to h_beats - 1 are written gap cycles apart while forty
  // 4-beat bursts of finished lists stream, so H resumes and meets each
  // later line before it is written.
  task automatic unwritten_case(int gap, int h_beats);
    fill_done_slots();
    open_slot(4);
    repeat (2) @(negedge clk);
    ar(1, 4, 0, h_beats);
    repeat (20) @(negedge clk);
    clear_r_log();
    fork
      begin
        for (int i = 0; i < 40; i++) ar(2 + i % 4, 8 + i % 8, (i * 3) % 28, 4);
      end
      begin
        repeat (10) @(negedge clk);
        for (int l = 0; l < h_beats; l++) begin
          repeat (gap) @(negedge clk);
          write_line(4, l);
        end
      end
    join
    all_done();
    $display("CASE unwritten gap %0d h_beats %0d: %0d beats, %0d idle cycles", gap, h_beats, r_cycle.size(), r_idle());
    end_walk(4, 64 * h_beats);
    repeat (10) @(negedge clk);
  endtask

  // Mode 8: A (ID 1) waits for slot 4 line 0. Behind two bursts of finished
  // lists (IDs 0 and 2, 16 beats), B (ID 1, slot 5 line 0) moves straight
  // into the hold table behind A, followed by C and D (IDs 3 and 4). Line 0
  // of slot 4 is written offset cycles after the handshakes, so B follows A
  // and holds on its own line.
  task automatic older_end_case(int offset);
    fill_done_slots();
    open_slot(4);
    open_slot(5);
    repeat (2) @(negedge clk);
    ar(1, 4, 0, 1);
    repeat (20) @(negedge clk);
    clear_r_log();
    ar(0, 12, 0, 16);
    ar(2, 13, 0, 16);
    ar(1, 5, 0, 1);
    ar(3, 14, 0, 2);
    ar(4, 15, 0, 2);
    repeat (offset) @(negedge clk);
    write_line(4, 0);
    end_walk(4, 64);
    repeat (60) @(negedge clk);
    $display("CASE older_end offset %0d: %s", offset, r_beats());
    write_line(5, 0);
    end_walk(5, 64);
    all_done();
  endtask

  // Mode 9: as mode 5, but H (ID 1, slot 4 line 9) comes third, behind A
  // (ID 0, 16 beats) and C. C has ID 2, or ID 1 when same_id is set.
  task automatic direct_case(int h_beats, bit same_id);
    fill_done_slots();
    open_slot(4);
    repeat (4) @(negedge clk);
    clear_r_log();
    ar(0, 12, 0, 16);
    ar(same_id ? 1 : 2, 14, 0, 2);
    ar(1, 4, 9, h_beats);
    ar(3, 15, 0, 2);
    repeat (40) @(negedge clk);
    $display("CASE direct h_beats %0d same_id %0d: %s", h_beats, same_id, r_beats());
    write_line(4, 0);
    end_walk(4, 64);
    all_done();
  endtask

  // ------------------------------------------------------------------ random sweep
  int n_ids, max_beats, write_gap, fill_slots;

  // Lines 0 to 31 of slots 0 to fill_slots - 1 in a random interleaving,
  // with up to write_gap idle cycles before each line.
  task automatic writer();
    int next_line [4];
    for (int s = 0; s < fill_slots; s++) next_line[s] = 0;
    forever begin
      int  s;
      bit  left;
      left = 1'b0;
      for (int t = 0; t < fill_slots; t++) if (next_line[t] < 32) left = 1'b1;
      if (!left) break;
      do s = $urandom_range(fill_slots - 1); while (next_line[s] >= 32);
      repeat ($urandom_range(write_gap)) @(negedge clk);
      write_line(s, next_line[s]);
      next_line[s]++;
      if (next_line[s] == 32) end_walk(s, 2048);
    end
  endtask

  // Half the bursts read the filling slots, the rest finished lists; 3% read
  // a FREE slot (6 or 7, HOLD_TIMEOUT 12), 5% run past line 31 and 4% are
  // not INCR.
  task automatic reader(int count);
    for (int i = 0; i < count; i++) begin
      int id, slot, line, beats;
      id    = $urandom_range(n_ids - 1);
      slot  = ($urandom_range(99) < 50) ? $urandom_range(fill_slots - 1) : 8 + $urandom_range(7);
      if ($urandom_range(99) < 3) slot = 6 + $urandom_range(1);
      beats = 1 + $urandom_range(max_beats - 1);
      line  = $urandom_range(32 - beats);
      if ($urandom_range(99) < 5) line = 32 - $urandom_range(beats - 1);
      if ($urandom_range(99) >= 70) repeat ($urandom_range(6)) @(negedge clk);
      ar(id, slot, line, beats, $urandom_range(99) < 4);
    end
  endtask

  task automatic sweep(int episodes);
    int ids_list [4]   = '{2, 4, 8, 16};
    int beats_list [4] = '{1, 2, 4, 8};
    int gap_list [3]   = '{0, 2, 5};
    int fill_list [3]  = '{1, 2, 4};
    hold_timeout = 16'd12;
    foreach (ids_list[a]) foreach (beats_list[b]) foreach (gap_list[g]) foreach (fill_list[f]) begin
      n_ids      = ids_list[a];
      max_beats  = beats_list[b];
      write_gap  = gap_list[g];
      fill_slots = fill_list[f];
      for (int e = 0; e < episodes; e++) begin
        fill_done_slots();
        for (int s = 0; s < fill_slots; s++) open_slot(s);
        fork
          writer();
          reader(200);
        join
        all_done();
        core_reset();
      end
    end
  endtask

  // ------------------------------------------------------------------ run
  int mode;
  int episodes;

  initial begin
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 4;
    if (!$value$plusargs("show_class=%d", show_class)) show_class = -1;
    if (!$value$plusargs("show_delay=%d", show_delay)) show_delay = -1;
    for (int k = 0; k < CLASSES; k++) lost[k] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    case (mode)
      0: report_case();
      1: sweep(episodes);
      2: for (int e = 1; e <= 3; e++) for (int k = 0; k < 8; k++) begin late_move_case(k, e); core_reset(); end
      3: for (int n = 1; n <= 3; n++) for (int a = 8; a <= 16; a += 8) begin queue_move_case(n, a); core_reset(); end
      4: for (int n = 1; n <= 2; n++) for (int k = 0; k < 12; k++) begin queue_move_behind_entry_case(k, n); core_reset(); end
      5: for (int h = 1; h <= 2; h++) for (int a = 8; a <= 16; a += 8) begin held_case(h, a); core_reset(); end
      6: for (int g = 0; g <= 8; g += 2) for (int h = 1; h <= 2; h++) begin recheck_case(g, h); core_reset(); end
      7: for (int g = 0; g <= 16; g += 4) for (int h = 2; h <= 4; h += 2) begin unwritten_case(g, h); core_reset(); end
      8: for (int k = 0; k < 24; k += 4) begin older_end_case(k); core_reset(); end
      9: for (int h = 1; h <= 2; h++) for (int d = 0; d <= 1; d++) begin direct_case(h, d); core_reset(); end
      default: $fatal(1, "unknown mode %0d", mode);
    endcase
    foreach (hold_kind[i]) hold_size[hold_kind[i]][hold_lost[i] > 7 ? 7 : hold_lost[i]]++;
    $display("burst gaps: mode %0d, %0d beats passed the check, lost cycles by class:", mode, beats_passed);
    for (int k = 0; k < CLASSES; k++) $display("burst gaps:   %-17s %0d", CLASS_NAME[k], lost[k]);
    $display("holds: kind              holds  stopped  lost by place (%s, %s, %s)  holds by lost cycles 0 1 2 3 4 5 6 7+",
             PLACE_NAME[0], PLACE_NAME[1], PLACE_NAME[2]);
    for (int k = 0; k < KINDS; k++)
      $display("holds:   %-17s %6d %8d  %6d %6d %6d    %0d %0d %0d %0d %0d %0d %0d %0d", CLASS_NAME[k], holds[k], stopped[k],
               lost_place[k][0], lost_place[k][1], lost_place[k][2],
               hold_size[k][0], hold_size[k][1], hold_size[k][2], hold_size[k][3],
               hold_size[k][4], hold_size[k][5], hold_size[k][6], hold_size[k][7]);
    for (int p = 0; p < PATHS; p++)
      $display("entry path: %-17s %6d bursts, %6d first-check holds", PATH_NAME[p], ar_path[p], first_path[p]);
    $display("table full: %0d cycles, %0d lost cycles in them, any class", full_cycles, lost_full);
    $write("resume: check passes d cycles after the line became readable, idle pipeline, d = 0 to 15+:");
    for (int d = 0; d < 16; d++) $write(" %0d", resume_delay[d]);
    $display("; with other beats passing in between %0d", resume_delay_busy);
    $display("burst gaps: END");
    $finish;
  end
endmodule
