// ============================================================================
// plb_read_path_tb.sv
// Unit testbench of list memory, scoreboard and inbound
// ============================================================================

`timescale 1ns/1ps

module plb_read_path_tb;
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

  // ------------------------------------------------------------------ reference state
  typedef struct {
    int  id;
    int  slot;
    int  line;
    int  beats;
    int  gen;
    bit  bad;
    bit  was_free;
    int  order;
    bit  timed;
    int  received;
    bit  exact;
    int  held_from;
  } burst_t;

  int     gen         [16];
  bit     done_state  [16];
  int     final_bytes [16];
  int     errors      = 0;
  int     outstanding = 0;
  int     first_data_worst = 0;
  int     timed_bursts = 0;
  int     r_beats = 0;
  int     r_errors = 0;
  int     counted_beats = 0;
  int     counted_errors = 0;
  int     counted_timeouts = 0;
  burst_t by_id [256][$];
  int     open_log [16][$];
  int     ar_count = 0;
  real    ar_time_log [$];
  int     ar_edge_log [$];
  logic [511:0] content [bit [24:0]];
  int     last_check [16][32];

  function automatic logic [511:0] pattern(int slot, int generation, int line, int bytes);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = {4'(slot), 8'(generation), 5'(line), 4'(word), 11'h2A5};
    end
    for (int b = 0; b < 64; b++) begin
      if (line * 64 + b >= bytes) begin
        data[8*b +: 8] = 8'h00;
      end
    end
    return data;
  endfunction

  // The wrap cases open one slot over ten thousand times, so the generation
  // field is wide enough that no two lists of a run share a key.
  function automatic bit [24:0] key(int slot, int generation, int line);
    return {4'(slot), 16'(generation), 5'(line)};
  endfunction

  // A burst takes the list of the newest open at or timeouts_before its AR edge.
  function automatic int gen_at(int slot, int edge_count);
    int count;
    count = 0;
    foreach (open_log[slot][i]) begin
      if (open_log[slot][i] <= edge_count) begin
        count++;
      end
    end
    return count;
  endfunction

  // Opens of a slot after edge first and before edge last, which a check
  // taken at edge last has seen.
  function automatic int opens_between(int slot, int first, int last);
    int count;
    count = 0;
    for (int i = 0; i < open_log[slot].size(); i++) begin
      if (open_log[slot][i] > first && open_log[slot][i] < last) begin
        count++;
      end
    end
    return count;
  endfunction

  string wrap_case = "";

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s%s", cycle, wrap_case, text);
  endtask

  // ------------------------------------------------------------------ writer
  task automatic open_slot(int slot);
    if (slot_filling[slot]) begin
      fail($sformatf("bench opened slot %0d while it was filling", slot));
    end
    slot_open_valid <= 1'b1;
    slot_open_slot  <= 4'(slot);
    @(negedge clk);
    slot_open_valid <= 1'b0;
    gen[slot]++;
    done_state[slot] = 1'b0;
  endtask

  // Lines of one list in order; gap is the largest idle time between lines.
  task automatic write_lines(int slot, int first, int count, int bytes, int gap);
    for (int line = first; line < first + count; line++) begin
      repeat ($urandom_range(gap)) @(negedge clk);
      content[key(slot, gen[slot], line)] = pattern(slot, gen[slot], line, bytes);
      line_valid = 1'b1;
      line_slot  = 4'(slot);
      line_index = 5'(line);
      line_data  = pattern(slot, gen[slot], line, bytes);
      while (!line_ready) @(negedge clk);
      @(negedge clk);
      line_valid = 1'b0;
    end
  endtask

  task automatic end_walk(int slot, int bytes);
    walk_end_valid <= 1'b1;
    walk_end_slot  <= 4'(slot);
    walk_end_bytes <= 12'(bytes);
    final_bytes[slot] = bytes;
    @(negedge clk);
    walk_end_valid <= 1'b0;
  endtask

  task automatic write_list(int slot, int bytes, int gap);
    open_slot(slot);
    write_lines(slot, 0, (bytes + 63) / 64, bytes, gap);
    end_walk(slot, bytes);
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (slot_done[s]) begin
        done_state[s] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------ AR driver
  task automatic read(int id, int slot, int line, int beats, bit bad = 1'b0);
    burst_t burst;
    lst_arvalid = 1'b1;
    lst_arid    = 8'(id);
    lst_araddr  = {4'(slot), 5'(line), 6'($urandom_range(63))};
    lst_arlen   = 8'(beats - 1);
    lst_arburst = bad ? 2'd0 : BURST_INCR;
    lst_arsize  = SIZE_64B;
    while (!lst_arready) @(negedge clk);
    @(negedge clk);
    lst_arvalid = 1'b0;
    burst.id           = id;
    burst.slot         = slot;
    burst.line         = line;
    burst.beats        = beats;
    burst.gen          = -1;
    burst.bad          = bad;
    burst.was_free     = 1'b0;
    burst.order        = ar_count++;
    burst.timed        = 1'b0;
    burst.received     = 0;
    burst.exact        = 1'b0;
    burst.held_from    = beats;
    by_id[id].push_back(burst);
    outstanding++;
  endtask

  // The bound applies to a read of a finished list into an idle inbound
  // with lst_rready high, so the bench marks such reads itself.
  task automatic timed_read(int id, int slot, int line, int beats);
    if (outstanding != 0 || lst_rvalid) begin
      fail("timed read started while the inbound was busy");
    end
    read(id, slot, line, beats);
    by_id[id][$].timed = 1'b1;
  endtask

  task automatic wait_idle(int limit = 20000);
    int start;
    start = cycle;
    while (outstanding != 0 && cycle - start < limit) @(negedge clk);
    if (outstanding != 0) begin
      fail($sformatf("%0d bursts still open after %0d cycles", outstanding, limit));
      for (int id = 0; id < 256; id++) begin
        if (by_id[id].size() != 0) begin
          $display("  open burst id %0d slot %0d line %0d beats %0d received %0d",
                   id, by_id[id][0].slot, by_id[id][0].line, by_id[id][0].beats, by_id[id][0].received);
        end
      end
      $fatal(1, "read path hung");
    end
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------------ R monitor
  logic         held_valid = 1'b0;
  logic [522:0] held_beat;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!lst_rvalid || {lst_rdata, lst_rid, lst_rresp, lst_rlast} != held_beat)) begin
        fail("R beat changed while lst_rready was low");
      end
      held_valid <= lst_rvalid && !lst_rready;
      held_beat  <= {lst_rdata, lst_rid, lst_rresp, lst_rlast};
      if (count_read_beat) begin
        counted_beats++;
      end
      if (count_read_error) begin
        counted_errors++;
      end
      if (count_hold_timeout) begin
        counted_timeouts++;
      end
    end
    if (!rst && (wrap_valid != (slot_open_valid && (open_log[slot_open_slot].size() % 256 == 255)))) begin
      fail($sformatf("wrap_valid %0b on open %0d of slot %0d", wrap_valid, open_log[slot_open_slot].size() + 1, slot_open_slot));
    end
    if (!rst && wrap_valid && (wrap_slot != slot_open_slot)) begin
      fail($sformatf("wrap_slot %0d for an open of slot %0d", wrap_slot, slot_open_slot));
    end
    if (!rst && slot_open_valid) begin
      open_log[slot_open_slot].push_back(cycle);
    end
    if (!rst && chk_valid) begin
      last_check[chk_slot][chk_line] = cycle;
    end
    if (!rst && lst_arvalid && lst_arready) begin
      ar_time_log.push_back($realtime);
      ar_edge_log.push_back(cycle);
    end
    if (!rst && lst_rvalid && lst_rready) begin
      check_beat();
    end
  end

  task automatic check_beat();
    burst_t burst;
    int     line;
    int     edges;
    bit     legal;
    r_beats++;
    if (by_id[lst_rid].size() == 0) begin
      fail($sformatf("R beat for id %0d with no open burst", lst_rid));
      return;
    end
    if (by_id[lst_rid][0].gen < 0) begin
      by_id[lst_rid][0].gen      = gen_at(by_id[lst_rid][0].slot, ar_edge_log[by_id[lst_rid][0].order]);
      by_id[lst_rid][0].was_free = (by_id[lst_rid][0].gen == 0);
    end
    burst = by_id[lst_rid][0];
    line  = burst.line + burst.received;
    if (burst.received == 0 && burst.timed) begin
      edges = int'(($realtime - ar_time_log[burst.order]) / 1.0ns);
      if (edges > first_data_worst) begin
        first_data_worst = edges;
      end
      if (edges > 5) begin
        fail($sformatf("first R handshake %0d edges after the AR handshake", edges));
      end
    end
    if (lst_rlast != (burst.received == burst.beats - 1)) begin
      fail($sformatf("id %0d beat %0d: rlast %0b", lst_rid, burst.received, lst_rlast));
    end
    if (burst.exact && line <= 31 && !burst.bad) begin
      check_exact_beat(burst, line);
    end else if (lst_rresp == RESP_OKAY) begin
      if (line > 31 || burst.bad) begin
        fail($sformatf("id %0d line %0d: OKAY for a beat that must be SLVERR", lst_rid, line));
      end else if (!content.exists(key(burst.slot, burst.gen, line))) begin
        fail($sformatf("id %0d slot %0d line %0d: OKAY for an unwritten line", lst_rid, burst.slot, line));
      end else if (lst_rdata !== content[key(burst.slot, burst.gen, line)]) begin
        fail($sformatf("id %0d slot %0d line %0d: data of another list or line", lst_rid, burst.slot, line));
      end
    end else if (lst_rresp == RESP_SLVERR) begin
      r_errors++;
      if (lst_rdata !== '0) begin
        fail("SLVERR beat with data");
      end
      legal = (line > 31) || burst.bad || burst.was_free || (gen[burst.slot] != burst.gen) ||
              (done_state[burst.slot] && line * 64 >= final_bytes[burst.slot]);
      if (!legal) begin
        fail($sformatf("id %0d slot %0d line %0d: SLVERR on a line of a live list", lst_rid, burst.slot, line));
      end
    end else begin
      fail($sformatf("rresp %0d", lst_rresp));
    end
    by_id[lst_rid][0].received++;
    if (by_id[lst_rid][0].received == burst.beats) begin
      void'(by_id[lst_rid].pop_front());
      outstanding--;
    end
  endtask

  // A read of the wrap cases is judged at the edge of its last check. It is
  // SLVERR after any open of its slot since the AR handshake, else OKAY with
  // the line of its own list wherever that list holds the line.
  task automatic check_exact_beat(burst_t burst, int line);
    int checked;
    int opens;
    checked = last_check[burst.slot][line];
    opens   = opens_between(burst.slot, ar_edge_log[burst.order], checked);
    if (lst_rresp == RESP_SLVERR) begin
      r_errors++;
      if (lst_rdata !== '0) begin
        fail("SLVERR beat with data");
      end
    end
    if (checked <= ar_edge_log[burst.order]) begin
      fail($sformatf("id %0d slot %0d line %0d: no check after the AR handshake", lst_rid, burst.slot, line));
    end else if (burst.received >= burst.held_from && opens == 0) begin
      fail($sformatf("id %0d slot %0d line %0d: held beat checked before any open of its slot",
                     lst_rid, burst.slot, line));
    end else if (opens != 0) begin
      if (lst_rresp != RESP_SLVERR) begin
        fail($sformatf("id %0d slot %0d line %0d: rresp %0d after %0d opens since its AR handshake",
                       lst_rid, burst.slot, line, lst_rresp, opens));
      end
    end else if (content.exists(key(burst.slot, burst.gen, line))) begin
      if (lst_rresp != RESP_OKAY) begin
        fail($sformatf("id %0d slot %0d line %0d: rresp %0d with no open since its AR handshake",
                       lst_rid, burst.slot, line, lst_rresp));
      end else if (lst_rdata !== content[key(burst.slot, burst.gen, line)]) begin
        fail($sformatf("id %0d slot %0d line %0d: data of another list or line", lst_rid, burst.slot, line));
      end
    end else if (lst_rresp != RESP_SLVERR) begin
      fail($sformatf("id %0d slot %0d line %0d: rresp %0d past the end of its list", lst_rid, burst.slot, line, lst_rresp));
    end
  endtask

  // ------------------------------------------------------------------ sequencer probes
  // The sequencer may start a burst while the last beat of the burst ahead
  // of it is at the check. These count the cycles in which that beat held
  // while the burst behind it was offered, so a directed case can tell that
  // it met the cancellation.
  bit probe_any  = 1'b0;
  int probe_id   = -1;
  int probe_slot = 0;
  int probe_line = 0;
  int next_offered_at_hold  = 0;
  int entry_offered_at_hold = 0;

  always @(posedge clk) begin
    if (!rst && u_inbound.hold_now && (u_inbound.p1.left == 0)) begin
      if (!u_inbound.p1_from_entry && !u_inbound.cur_valid && !u_inbound.sel_from_cand
          && (probe_any ? (u_inbound.sel != u_inbound.queue[0])
                        : ((int'(u_inbound.sel.id) == probe_id) && (int'(u_inbound.sel.slot) == probe_slot)
                           && (int'(u_inbound.sel.line) == probe_line)))) begin
        next_offered_at_hold++;
        if (chk_valid) begin
          fail("a burst offered behind a held last beat reached the check");
        end
      end
      if (u_inbound.p1_from_entry && u_inbound.cand_valid && (u_inbound.cand.id == u_inbound.p1.id)
          && (u_inbound.cand_index != u_inbound.p1_index) && (int'(u_inbound.cand.id) == probe_id)) begin
        entry_offered_at_hold++;
        if (chk_valid && (chk_slot == u_inbound.cand.slot) && (chk_line == u_inbound.cand.line[4:0])) begin
          fail("a held burst offered behind a held last beat of its ID reached the check");
        end
      end
    end
  end

  // Starts behind a last beat at the check, by kind of the burst started
  int started_behind_queue = 0;
  int started_behind_entry = 0;
  int head_behind_entry    = 0;

  always @(posedge clk) begin
    if (!rst && u_inbound.p1_valid && (u_inbound.p1.left == 0) && !u_inbound.cur_valid) begin
      if (u_inbound.sel_valid && !u_inbound.p1_from_entry && !u_inbound.sel_from_cand) begin
        started_behind_queue++;
      end
      if (u_inbound.sel_valid && u_inbound.p1_from_entry && (u_inbound.sel.id == u_inbound.p1.id)) begin
        if (u_inbound.sel_from_cand) begin
          started_behind_entry++;
        end else begin
          head_behind_entry++;
        end
      end
    end
  end

  // R handshakes of one ID by cycle, for the gap between bursts
  int gap_id = -1;
  int gap_cycles [$];

  always @(posedge clk) begin
    if (!rst && lst_rvalid && lst_rready && (int'(lst_rid) == gap_id)) begin
      gap_cycles.push_back(cycle);
    end
  end

  function automatic int idle_between(int first, int last);
    return gap_cycles[last] - gap_cycles[first] - (last - first);
  endfunction

  // ------------------------------------------------------------------ lst_rready
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: lst_rready <= 1'b1;
      1: lst_rready <= ($urandom_range(3) != 0);
      2: lst_rready <= 1'b0;
      default: lst_rready <= ($urandom_range(1) != 0);
    endcase
  end

  // ------------------------------------------------------------------ tests
  task automatic test_filled_read();
    write_list(0, 600, 0);
    repeat (8) @(negedge clk);
    timed_read(1, 0, 0, 4);
    wait_idle();
    timed_read(2, 0, 9, 1);
    wait_idle();
    timed_read(3, 0, 8, 3);
    wait_idle();
  endtask

  task automatic test_racing_writes();
    fork
      begin
        open_slot(1);
        write_lines(1, 0, 20, 1250, 6);
        end_walk(1, 1250);
      end
      begin
        repeat (3) @(negedge clk);
        read(4, 1, 0, 8);
        read(5, 1, 8, 8);
        read(4, 1, 16, 4);
        read(6, 1, 19, 2);
      end
    join
    wait_idle();
  endtask

  task automatic test_held_beats();
    fork
      begin
        open_slot(2);
        open_slot(3);
        write_lines(2, 0, 12, 768, 3);
        end_walk(2, 768);
        write_lines(3, 0, 5, 300, 2);
        end_walk(3, 300);
      end
      begin
        repeat (2) @(negedge clk);
        for (int i = 0; i < 8; i++) begin
          read(10 + i % 3, 2 + i % 2, $urandom_range(5), $urandom_range(1, 6));
        end
      end
    join
    wait_idle();
  endtask

  task automatic test_reuse_under_back_pressure();
    write_list(4, 2048, 0);
    repeat (8) @(negedge clk);
    ready_mode = 2;
    read(20, 4, 0, 16);
    read(21, 4, 16, 16);
    repeat (20) @(negedge clk);
    fork
      write_list(4, 900, 1);
      begin
        repeat (10) @(negedge clk);
        ready_mode = 1;
      end
    join
    wait_idle();
    ready_mode = 0;
  endtask

  task automatic test_free_timeout();
    int timeouts_before;
    timeouts_before = counted_timeouts;
    hold_timeout <= 16'd40;
    @(negedge clk);
    read(30, 5, 0, 2);
    read(31, 6, 3, 1);
    repeat (10) @(negedge clk);
    write_list(6, 256, 0);
    wait_idle();
    repeat (4) @(negedge clk);
    if (counted_timeouts - timeouts_before != 1) begin
      fail($sformatf("%0d hold time-outs counted, 1 expected", counted_timeouts - timeouts_before));
    end
    hold_timeout <= HOLD_TIMEOUT_RESET;
    @(negedge clk);
  endtask

  task automatic test_slot_end_and_bad_bursts();
    write_list(7, 2048, 0);
    repeat (8) @(negedge clk);
    read(40, 7, 30, 4);
    read(41, 7, 0, 3, 1'b1);
    read(42, 7, 31, 1);
    wait_idle();
  endtask

  // Counterexamples of the model check, one after the other.
  task automatic test_model_cases();
    // a younger beat with an error must not pass its held elder
    fork
      read(50, 8, 0, 2);
      begin
        @(negedge clk);
        open_slot(8);
      end
    join
    wait_idle();
    read(51, 9, 31, 2);
    repeat (6) @(negedge clk);
    write_list(9, 2048, 0);
    wait_idle();

    // a hold whose slot changed in the cycle of its check is rechecked
    open_slot(10);
    fork
      read(52, 10, 0, 1);
      begin
        @(negedge clk);
        end_walk(10, 0);
      end
    join
    wait_idle(200);

    // a burst waiting for its ID is rechecked when the older burst ends
    open_slot(11);
    read(53, 11, 0, 1);
    read(53, 11, 0, 1);
    repeat (6) @(negedge clk);
    end_walk(11, 0);
    wait_idle(200);
    open_slot(11);
    read(55, 11, 0, 1);
    read(55, 0, 0, 1);
    repeat (6) @(negedge clk);
    write_lines(11, 0, 1, 64, 0);
    end_walk(11, 64);
    wait_idle(200);
    open_slot(12);
    read(54, 12, 1, 1);
    read(54, 12, 0, 2);
    read(54, 12, 2, 1);
    repeat (6) @(negedge clk);
    write_lines(12, 0, 3, 192, 2);
    end_walk(12, 192);
    wait_idle(400);
  endtask

  // A list written back to back while a burst streams from the other slot
  // must take about one cycle a line.
  task automatic test_write_rate();
    int start;
    int cycles;
    fork
      begin
        open_slot(3);
        start = cycle;
        write_lines(3, 0, 32, 2048, 0);
        cycles = cycle - start;
        end_walk(3, 2048);
      end
      begin
        read(70, 7, 0, 32);
      end
    join
    wait_idle();
    $display("read path: 32 lines written in %0d cycles beside a 32-beat read", cycles);
    if (cycles > 36) begin
      fail($sformatf("32 lines took %0d cycles beside a streaming read", cycles));
    end
  endtask

  task automatic test_random(int rounds);
    ready_mode = 3;
    for (int round = 0; round < rounds; round++) begin
      fork
        begin
          int slot;
          slot = 13 + round % 3;
          write_list(slot, $urandom_range(1, 2048), $urandom_range(3));
        end
        begin
          for (int i = 0; i < 6; i++) begin
            repeat ($urandom_range(4)) @(negedge clk);
            read($urandom_range(60, 63), 13 + $urandom_range(2), $urandom_range(31), $urandom_range(1, 12));
          end
        end
      join
    end
    wait_idle();
    ready_mode = 0;
  endtask

  // ------------------------------------------------------------------ use count wrap
  // Wraps that met a waiting record of their own slot, by place.
  int wrap_at_ar          = 0;
  int wrap_at_queue       = 0;
  int wrap_at_select_head = 0;
  int wrap_at_select_cur  = 0;
  int wrap_at_select_cand = 0;
  int wrap_at_p1          = 0;
  int wrap_at_cur_stopped = 0;
  int wrap_at_cand        = 0;
  int wrap_at_entry       = 0;
  int wrap_at_allocation  = 0;

  always @(posedge clk) begin
    if (!rst && wrap_valid) begin
      if (u_inbound.ar_valid && u_inbound.ar_q.slot == wrap_slot) begin
        wrap_at_ar++;
      end
      for (int i = 1; i < 8; i++) begin
        if (i < u_inbound.queue_count && u_inbound.queue[i].slot == wrap_slot) begin
          wrap_at_queue++;
        end
      end
      if (u_inbound.sel_valid && u_inbound.sel.slot == wrap_slot) begin
        if (u_inbound.sel_from_cand) begin
          wrap_at_select_cand++;
        end else if (u_inbound.cur_valid) begin
          wrap_at_select_cur++;
        end else begin
          wrap_at_select_head++;
        end
      end
      if (u_inbound.p1_valid && u_inbound.p1.slot == wrap_slot) begin
        wrap_at_p1++;
      end
      if (u_inbound.cur_valid && !u_inbound.sel_valid && u_inbound.cur.slot == wrap_slot) begin
        wrap_at_cur_stopped++;
      end
      if (u_inbound.cand_valid && !u_inbound.sel_from_cand && u_inbound.cand.slot == wrap_slot) begin
        wrap_at_cand++;
      end
      for (int e = 0; e < 16; e++) begin
        if (u_inbound.entry_valid[e] && !u_inbound.entry_streaming[e] && u_inbound.entry[e].slot == wrap_slot) begin
          wrap_at_entry++;
        end
      end
      if ((u_inbound.alloc_from_hold && u_inbound.p1.slot == wrap_slot) ||
          (u_inbound.alloc_from_head && u_inbound.head.slot == wrap_slot)) begin
        wrap_at_allocation++;
      end
    end
  end

  task automatic expect_wrap_at(string place, int count);
    $display("read path: wraps at %s %0d", place, count);
    if (count == 0) begin
      fail($sformatf("no wrap met a waiting read at %s", place));
    end
  endtask

  // An empty walk; the slot is DONE again at the walk end.
  task automatic open_empty(int slot);
    while (slot_filling[slot]) @(negedge clk);
    open_slot(slot);
    end_walk(slot, 0);
  endtask

  // Opens a slot count times, the last with a whole list.
  task automatic reopen(int slot, int count);
    for (int i = 1; i < count; i++) begin
      open_empty(slot);
    end
    while (slot_filling[slot]) @(negedge clk);
    write_list(slot, 2048, 0);
  endtask

  task automatic set_use(int slot, int count);
    int opens;
    while (slot_filling[slot]) @(negedge clk);
    opens = (count + 256 - int'(slot_use[8*slot +: 8])) % 256;
    if (opens != 0) begin
      reopen(slot, opens);
    end
  endtask

  // The reference judges these reads by the last check of each line, so no
  // other open burst may cover the same line of the slot.
  task automatic wrap_read(int id, int slot, int line, int beats, int held_from);
    for (int other = 0; other < 256; other++) begin
      for (int i = 0; i < by_id[other].size(); i++) begin
        if (by_id[other][i].slot == slot && by_id[other][i].line < line + beats &&
            line < by_id[other][i].line + by_id[other][i].beats) begin
          fail($sformatf("wrap case read id %0d overlaps id %0d on slot %0d", id, other, slot));
        end
      end
    end
    read(id, slot, line, beats);
    by_id[id][$].exact     = 1'b1;
    by_id[id][$].held_from = held_from;
  endtask

  task automatic expect_landing(int slot, int open_index, int order, int offset);
    int landed;
    landed = open_log[slot][open_index] - ar_edge_log[order];
    if (landed != offset) begin
      fail($sformatf("wrap open landed %0d edges after the AR handshake, %0d intended", landed, offset));
    end
  endtask

  // A 16-beat read of slot 1 at count 255 into an idle inbound. The wrap
  // open lands offset edges after its AR handshake edge, lst_rready falls
  // three edges in, and the burst stops in the issue stages.
  task automatic wrap_issue(int offset, int opens);
    int open_index;
    int order;
    wrap_case = $sformatf("issue stages, wrap at +%0d, %0d opens: ", offset, opens);
    set_use(1, 255);
    repeat (4) @(negedge clk);
    open_index = open_log[1].size();
    order      = ar_count;
    fork
      wrap_read(80, 1, 0, 16, 8);
      begin
        repeat (offset) @(negedge clk);
        open_empty(1);
      end
      begin
        repeat (3) @(negedge clk);
        ready_mode = 2;
      end
    join
    expect_landing(1, open_index, order, offset);
    reopen(1, opens - 1);
    ready_mode = 0;
    wait_idle();
  endtask

  // The same with a stopped burst of slot 2 ahead, so the read of slot 1
  // takes its count into the AR queue.
  task automatic wrap_queued(int offset);
    int open_index;
    int order;
    wrap_case = $sformatf("AR queue, wrap at +%0d, 256 opens: ", offset);
    set_use(1, 255);
    ready_mode = 2;
    read(79, 2, 0, 8);
    repeat (12) @(negedge clk);
    open_index = open_log[1].size();
    order      = ar_count;
    fork
      wrap_read(81, 1, 3, 1, 0);
      begin
        repeat (offset) @(negedge clk);
        open_empty(1);
      end
    join
    expect_landing(1, open_index, order, offset);
    reopen(1, 255);
    ready_mode = 0;
    wait_idle();
  endtask

  // A read of slot 1 at queue place 2 behind two bursts of slot 2, so it
  // moves up when the 3-beat burst ends, around the wrap open, and then
  // waits behind the stopped 8-beat burst.
  task automatic wrap_shift(int offset);
    wrap_case = $sformatf("AR queue shift, wrap at +%0d, 256 opens: ", offset);
    set_use(1, 255);
    ready_mode = 2;
    repeat (4) @(negedge clk);
    fork
      begin
        read(77, 2, 0, 3);
        read(78, 2, 4, 8);
        wrap_read(81, 1, 3, 1, 0);
      end
      begin
        repeat (offset) @(negedge clk);
        open_empty(1);
      end
    join
    reopen(1, 255);
    ready_mode = 0;
    wait_idle();
  endtask

  // A read of slot 1 at count 255 is held, because line 6 is not written,
  // and goes into the hold table. The walk ends offset edges after the AR
  // handshake and the wrap open one edge later, around the allocation
  // cycle. A stopped burst of slot 2 then keeps the entry waiting as the
  // candidate.
  task automatic wrap_allocate(int offset);
    int open_index;
    int order;
    wrap_case = $sformatf("hold table allocation, wrap at +%0d, 256 opens: ", offset);
    set_use(1, 254);
    while (slot_filling[1]) @(negedge clk);
    open_slot(1);
    write_lines(1, 0, 4, 256, 0);
    repeat (10) @(negedge clk);
    ready_mode = 2;
    open_index = open_log[1].size();
    order      = ar_count;
    fork
      begin
        wrap_read(94, 1, 6, 1, 0);
        read(79, 2, 0, 16);
      end
      begin
        repeat (offset) @(negedge clk);
        end_walk(1, 256);
        open_empty(1);
      end
    join
    expect_landing(1, open_index, order, offset + 1);
    reopen(1, 255);
    ready_mode = 0;
    wait_idle();
  endtask

  // Reads of slot 1 in AR queue places 1 to 6 behind a stopped burst.
  task automatic wrap_queue(int opens, int mode);
    wrap_case = $sformatf("AR queue places 1 to 6, ready mode %0d, %0d opens: ", mode, opens);
    set_use(1, 255);
    ready_mode = 2;
    read(79, 2, 0, 8);
    for (int i = 0; i < 6; i++) begin
      int beats;
      beats = 1 + i % 3;
      wrap_read(82 + i, 1, 4 * i, beats, (mode == 2) ? 0 : beats);
    end
    ready_mode = mode;
    reopen(1, opens);
    ready_mode = 0;
    wait_idle();
  endtask

  // A read of slot 1 waits in the hold table behind a held read of the same
  // ID on slot 3, which is still filling. A read of another ID passes it.
  task automatic wrap_hold(int opens);
    wrap_case = $sformatf("hold table, %0d opens: ", opens);
    set_use(1, 255);
    while (slot_filling[3]) @(negedge clk);
    open_slot(3);
    write_lines(3, 0, 1, 2048, 0);
    read(90, 3, 5, 1);
    wrap_read(90, 1, 0, 4, 0);
    wrap_read(91, 1, 8, 1, 1);
    repeat (10) @(negedge clk);
    reopen(1, opens);
    write_lines(3, 1, 31, 2048, 0);
    end_walk(3, 2048);
    wait_idle();
  endtask

  // A held read of slot 1 is made the candidate by its walk end, and waits
  // there behind a burst of slot 2 that is stopped in the issue stages.
  task automatic wrap_candidate(int opens);
    wrap_case = $sformatf("candidate, %0d opens: ", opens);
    while (slot_filling[1]) @(negedge clk);
    open_slot(1);
    write_lines(1, 0, 4, 256, 0);
    wrap_read(92, 1, 8, 1, 0);
    repeat (10) @(negedge clk);
    ready_mode = 2;
    read(79, 2, 0, 16);
    repeat (12) @(negedge clk);
    end_walk(1, 256);
    reopen(1, opens);
    ready_mode = 0;
    wait_idle();
  endtask

  // A 12-beat read of slot 1 at count 255 waits in the hold table behind a
  // held read of its ID on slot 3. The last line that read needs is written
  // and the wrap open lands offset edges later, around the cycles in which
  // the read becomes the candidate and is selected from it.
  task automatic wrap_select_candidate(int offset);
    wrap_case = $sformatf("select from the candidate, wrap at +%0d, 256 opens: ", offset);
    set_use(1, 255);
    while (slot_filling[3]) @(negedge clk);
    open_slot(3);
    write_lines(3, 0, 5, 2048, 0);
    ready_mode = 2;
    read(93, 3, 5, 1);
    wrap_read(93, 1, 0, 12, 8);
    repeat (10) @(negedge clk);
    fork
      write_lines(3, 5, 1, 2048, 0);
      begin
        repeat (offset) @(negedge clk);
        open_empty(1);
      end
    join
    reopen(1, 255);
    write_lines(3, 6, 26, 2048, 0);
    end_walk(3, 2048);
    ready_mode = 0;
    wait_idle();
  endtask

  task automatic test_use_count_wrap();
    int offsets_short [5] = '{0, 1, 2, 4, 8};
    write_list(2, 2048, 0);
    for (int offset = 0; offset <= 10; offset++) begin
      wrap_issue(offset, 256);
    end
    foreach (offsets_short[i]) begin
      wrap_issue(offsets_short[i], 255);
      wrap_issue(offsets_short[i], 257);
    end
    for (int offset = 0; offset <= 3; offset++) begin
      wrap_queued(offset);
    end
    for (int opens = 255; opens <= 257; opens++) begin
      wrap_queue(opens, 2);
      wrap_hold(opens);
      wrap_candidate(opens);
    end
    wrap_queue(256, 1);
    for (int offset = 0; offset <= 8; offset++) begin
      wrap_shift(offset);
    end
    for (int offset = 1; offset <= 5; offset++) begin
      wrap_allocate(offset);
    end
    for (int offset = 0; offset <= 16; offset++) begin
      wrap_select_candidate(offset);
    end
    wrap_case = "";

    expect_wrap_at("the AR register", wrap_at_ar);
    expect_wrap_at("AR queue places 1 to 7", wrap_at_queue);
    expect_wrap_at("a select from the queue head", wrap_at_select_head);
    expect_wrap_at("a select from the current burst", wrap_at_select_cur);
    expect_wrap_at("a select from the candidate", wrap_at_select_cand);
    expect_wrap_at("the check result stage", wrap_at_p1);
    expect_wrap_at("a stopped current burst", wrap_at_cur_stopped);
    expect_wrap_at("the candidate register", wrap_at_cand);
    expect_wrap_at("a hold entry", wrap_at_entry);
    expect_wrap_at("a hold table allocation", wrap_at_allocation);
  endtask

  // ------------------------------------------------------------------ hold time-out count
  // One read of a FREE slot at each HOLD_TIMEOUT from 0 to 4, with a burst
  // of another ID on a finished list accepted from three cycles before it
  // to three after it, so the expiry meets the resume at every phase. Every
  // timed-out burst counts once.
  task automatic test_timeout_count();
    int mark;
    write_list(7, 2048, 0);
    for (int timeout = 0; timeout <= 4; timeout++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        hold_timeout <= 16'(timeout);
        @(negedge clk);
        mark = counted_timeouts;
        if (offset < 0) begin
          read(111, 7, 0, 3);
          repeat (-offset - 1) @(negedge clk);
          read(110, 5, 0, 1);
        end else begin
          read(110, 5, 0, 1);
          repeat (offset) @(negedge clk);
          read(111, 7, 0, 3);
        end
        wait_idle();
        if (counted_timeouts - mark != 1) begin
          fail($sformatf("HOLD_TIMEOUT %0d, offset %0d: %0d time-outs counted for one burst",
                         timeout, offset, counted_timeouts - mark));
        end
      end
    end

    // three held bursts released by a smaller value written while they
    // wait, of three IDs and of one
    for (int ids = 3; ids >= 1; ids -= 2) begin
      hold_timeout <= HOLD_TIMEOUT_RESET;
      @(negedge clk);
      mark = counted_timeouts;
      read(112, 5, 0, 4);
      read((ids == 3) ? 113 : 112, 5, 8, 4);
      read((ids == 3) ? 114 : 112, 5, 16, 8);
      repeat (40) @(negedge clk);
      hold_timeout <= 16'd10;
      wait_idle();
      $display("read path: three held bursts of 4, 4 and 8 beats, %0d IDs, counted %0d time-outs",
               ids, counted_timeouts - mark);
      if (counted_timeouts - mark != 3) begin
        fail($sformatf("%0d time-outs counted for three timed-out bursts of %0d IDs", counted_timeouts - mark, ids));
      end
    end
    hold_timeout <= HOLD_TIMEOUT_RESET;
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------ read rate of short bursts
  // ARs wait in the AR queue all through the window, every line is written
  // and lst_rready is high, so no beat holds and the port must return at
  // least 900 beats per 1,000 cycles whatever the burst length.
  task automatic rate_run(int beats, int ids);
    int count;
    int first;
    int start_beats;
    int start_cycle;
    int rate;
    count = 1400 / beats;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int line;
          line = (i * beats) % 32;
          if (line + beats > 32) begin
            line = 0;
          end
          read((ids == 1) ? 120 : i % ids, (i % 2 == 0) ? 4 : 7, line, beats);
        end
      end
      begin
        first = r_beats;
        while (r_beats == first) @(negedge clk);
        repeat (100) @(negedge clk);
        start_beats = r_beats;
        start_cycle = cycle;
        repeat (1000) @(negedge clk);
        rate = (r_beats - start_beats) * 1000 / (cycle - start_cycle);
      end
    join
    wait_idle();
    $display("read path: %0d-beat bursts, %s: %0d beats per 1000 cycles", beats,
             (ids == 1) ? "one ID" : $sformatf("%0d IDs in turn", ids), rate);
    if (rate < 900) begin
      fail($sformatf("%0d-beat bursts with %0d IDs: %0d beats per 1000 cycles", beats, ids, rate));
    end
  endtask

  task automatic test_read_rate();
    write_list(4, 2048, 0);
    write_list(7, 2048, 0);
    ready_mode = 0;
    rate_run(1, 8);
    rate_run(2, 8);
    rate_run(4, 8);
    rate_run(8, 8);
    rate_run(1, 1);
    rate_run(2, 1);
  endtask

  // ------------------------------------------------------------------ bursts behind a held last beat
  // Fills the hold table with reads of the unwritten slot 10, so that
  // writes to other slots never recheck them.
  task automatic fill_table(int count);
    while (slot_filling[10]) @(negedge clk);
    open_slot(10);
    for (int i = 0; i < count; i++) begin
      read(200 + i, 10, i, 1);
    end
    repeat (30) @(negedge clk);
  endtask

  task automatic empty_table();
    write_lines(10, 0, 32, 2048, 0);
    end_walk(10, 2048);
  endtask

  // A one-beat read of an unwritten line of slot 12 holds at its check,
  // with a 2-beat read of a finished list queued behind it. The sequencer
  // offers the second burst in the cycle of that check, and the hold
  // cancels it. With one ID the second burst must still follow the first;
  // with the hold table full the held read stays at the head of the AR
  // queue and the second waits behind it.
  task automatic next_behind_hold(int second_id, bit table_full);
    int mark;
    while (slot_filling[12]) @(negedge clk);
    open_slot(12);
    write_lines(12, 0, 4, 2048, 0);
    if (table_full) begin
      fill_table(16);
      if (!(&u_inbound.entry_valid)) begin
        fail("hold table not full before the held read");
      end
    end
    mark       = next_offered_at_hold;
    probe_id   = second_id;
    probe_slot = 7;
    probe_line = 3;
    read(130, 12, 6, 1);
    read(second_id, 7, 3, 2);
    repeat (20) @(negedge clk);
    probe_id = -1;
    if (next_offered_at_hold == mark) begin
      fail($sformatf("id %0d, table full %0b: the next burst was not offered in the cycle its elder held",
                     second_id, table_full));
    end
    write_lines(12, 4, 28, 2048, 0);
    end_walk(12, 2048);
    if (table_full) begin
      empty_table();
    end
    wait_idle();
  endtask

  // A read of slot 12 holds in the hold table, and three reads of its ID on
  // a finished list wait behind it there. Once its line is written the four
  // bursts must follow one another without an idle cycle.
  task automatic test_same_id_release();
    int total;
    while (slot_filling[12]) @(negedge clk);
    open_slot(12);
    write_lines(12, 0, 2, 2048, 0);
    gap_id = 140;
    gap_cycles.delete();
    read(140, 12, 5, 1);
    read(140, 7, 0, 2);
    read(140, 7, 4, 1);
    read(140, 7, 8, 3);
    total = 7;
    repeat (20) @(negedge clk);
    write_lines(12, 2, 30, 2048, 0);
    end_walk(12, 2048);
    wait_idle();
    $display("read path: four held bursts of one ID released with %0d idle cycles between them",
             idle_between(0, total - 1));
    if (gap_cycles.size() != total || idle_between(0, total - 1) != 0) begin
      fail($sformatf("held bursts of one ID: %0d beats with %0d idle cycles between them",
                     gap_cycles.size(), idle_between(0, total - 1)));
    end
    gap_id = -1;
  endtask

  // A 2-beat read of slot 12 streams from the hold table with its second
  // line unwritten, while a read of its ID waits behind it. The last beat
  // holds in the cycle in which the waiting burst is offered, which the hold
  // cancels; both then follow in order once the line is written.
  task automatic test_entry_behind_hold();
    int mark;
    while (slot_filling[12]) @(negedge clk);
    open_slot(12);
    write_lines(12, 0, 2, 2048, 0);
    mark     = entry_offered_at_hold;
    probe_id = 150;
    read(150, 12, 2, 2);
    read(150, 7, 6, 2);
    repeat (10) @(negedge clk);
    write_lines(12, 2, 1, 2048, 0);
    repeat (10) @(negedge clk);
    probe_id = -1;
    if (entry_offered_at_hold == mark) begin
      fail("the held burst behind a held last beat of its ID was not offered");
    end
    write_lines(12, 3, 29, 2048, 0);
    end_walk(12, 2048);
    wait_idle();
  endtask

  // The hold table is full, one of its bursts waits on slot 12, and a read
  // of that burst's ID on a finished list waits at the head of the AR queue.
  // It must start in the cycle of the held burst's last check.
  task automatic test_head_behind_entry();
    while (slot_filling[12]) @(negedge clk);
    open_slot(12);
    write_lines(12, 0, 2, 2048, 0);
    gap_id = 160;
    gap_cycles.delete();
    read(160, 12, 4, 1);
    fill_table(15);
    if (!(&u_inbound.entry_valid)) begin
      fail("hold table not full before the queued read");
    end
    read(160, 7, 9, 2);
    repeat (10) @(negedge clk);
    write_lines(12, 2, 3, 2048, 0);
    repeat (20) @(negedge clk);
    $display("read path: queue head released behind a held burst of its ID with %0d idle cycles",
             (gap_cycles.size() == 3) ? idle_between(0, 2) : -1);
    if (gap_cycles.size() != 3 || idle_between(0, 2) != 0) begin
      fail($sformatf("queue head behind a held burst of its ID: %0d beats, %0d idle cycles",
                     gap_cycles.size(), (gap_cycles.size() == 3) ? idle_between(0, 2) : -1));
    end
    gap_id = -1;
    write_lines(12, 5, 27, 2048, 0);
    end_walk(12, 2048);
    empty_table();
    wait_idle();
  endtask

  // Short bursts of two IDs into lists that are still being written, so
  // that bursts start behind last beats that hold and pass in every mix.
  task automatic test_random_short(int rounds);
    for (int round = 0; round < rounds; round++) begin
      ready_mode = (round % 2 == 0) ? 0 : 3;
      fork
        begin
          int slot;
          slot = 13 + round % 3;
          write_list(slot, $urandom_range(64, 2048), $urandom_range(2));
        end
        begin
          for (int i = 0; i < 12; i++) begin
            int slot;
            int line;
            int beats;
            slot  = ($urandom_range(3) == 0) ? 7 : 13 + $urandom_range(2);
            beats = $urandom_range(1, 3);
            line  = $urandom_range(32 - beats);
            read(170 + $urandom_range(1), slot, line, beats);
          end
        end
      join
    end
    wait_idle();
    ready_mode = 0;
  endtask

  task automatic test_back_to_back();
    int queue_starts;
    int entry_starts;
    int next_stops;
    write_list(7, 2048, 0);
    next_behind_hold(131, 1'b0);
    next_behind_hold(130, 1'b0);
    next_behind_hold(131, 1'b1);
    next_behind_hold(130, 1'b1);
    test_same_id_release();
    test_entry_behind_hold();
    test_head_behind_entry();
    queue_starts = started_behind_queue;
    entry_starts = started_behind_entry;
    next_stops   = next_offered_at_hold;
    probe_any    = 1'b1;
    test_random_short(60);
    probe_any    = 1'b0;
    $display("read path: random short bursts started %0d behind the AR queue head, %0d behind a hold entry, %0d offered behind a held last beat",
             started_behind_queue - queue_starts, started_behind_entry - entry_starts, next_offered_at_hold - next_stops);
    if (started_behind_queue == queue_starts || started_behind_entry == entry_starts) begin
      fail("random short bursts never started behind a last beat at the check");
    end
  endtask

  // ------------------------------------------------------------------ sequence
  initial begin
    for (int s = 0; s < 16; s++) begin
      gen[s] = 0;
      done_state[s] = 1'b0;
      final_bytes[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    test_filled_read();
    test_racing_writes();
    test_held_beats();
    test_reuse_under_back_pressure();
    test_free_timeout();
    test_slot_end_and_bad_bursts();
    test_model_cases();
    test_write_rate();
    test_random(40);
    test_use_count_wrap();
    test_timeout_count();
    test_read_rate();
    test_back_to_back();

    repeat (4) @(negedge clk);
    if (counted_beats != r_beats || counted_errors != r_errors) begin
      fail($sformatf("counters %0d beats %0d errors, monitor %0d and %0d",
                     counted_beats, counted_errors, r_beats, r_errors));
    end
    if (r_beats < 100 || r_errors == 0) begin
      fail("too few beats or no SLVERR seen");
    end
    $display("read_first_data_cycles %0d", first_data_worst);
    $display("read path: %0d beats, %0d SLVERR, %0d cycles", r_beats, r_errors, cycle);
    if (errors != 0) begin
      $fatal(1, "read path: FAIL with %0d errors", errors);
    end
    $display("read path: PASS");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "read path: bench time limit reached");
  end

endmodule
