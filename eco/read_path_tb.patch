Release 2.2: the read-path unit bench connects the wrap ports of scoreboard
and inbound, and holds reads across 255, 256 and 257 opens of their slot.
Applied by eco/eco.mk to a copy of tb/unit/; the bench of release 2.1 stays as it is.

--- a/tb/unit/plb_read_path_tb.sv
+++ b/tb/unit/plb_read_path_tb.sv
@@ -55,7 +55,10 @@
   logic [3:0]   chk_slot;
   logic [4:0]   chk_line;
   logic [7:0]   chk_use;
+  logic         chk_wrapped;
   logic [1:0]   chk_result;
+  logic         wrap_valid;
+  logic [3:0]   wrap_slot;
   logic [127:0] slot_use;
   logic [31:0]  slot_state;
   logic [15:0]  slot_changed;
@@ -121,7 +124,10 @@
     .chk_slot        (chk_slot),
     .chk_line        (chk_line),
     .chk_use         (chk_use),
+    .chk_wrapped     (chk_wrapped),
     .chk_result      (chk_result),
+    .wrap_valid      (wrap_valid),
+    .wrap_slot       (wrap_slot),
     .slot_use        (slot_use),
     .slot_state      (slot_state),
     .slot_changed    (slot_changed)
@@ -148,7 +154,10 @@
     .chk_slot           (chk_slot),
     .chk_line           (chk_line),
     .chk_use            (chk_use),
+    .chk_wrapped        (chk_wrapped),
     .chk_result         (chk_result),
+    .wrap_valid         (wrap_valid),
+    .wrap_slot          (wrap_slot),
     .slot_use           (slot_use),
     .slot_state         (slot_state),
     .slot_changed       (slot_changed),
@@ -175,6 +184,8 @@
     int  order;
     bit  timed;
     int  received;
+    bit  exact;
+    int  held_from;
   } burst_t;
 
   int     gen         [16];
@@ -194,7 +205,8 @@
   int     ar_count = 0;
   real    ar_time_log [$];
   int     ar_edge_log [$];
-  logic [511:0] content [bit [19:0]];
+  logic [511:0] content [bit [24:0]];
+  int     last_check [16][32];
 
   function automatic logic [511:0] pattern(int slot, int generation, int line, int bytes);
     logic [511:0] data;
@@ -209,8 +221,10 @@
     return data;
   endfunction
 
-  function automatic bit [19:0] key(int slot, int generation, int line);
-    return {4'(slot), 11'(generation), 5'(line)};
+  // The wrap cases open one slot over ten thousand times, so the generation
+  // field is wide enough that no two lists of a run share a key.
+  function automatic bit [24:0] key(int slot, int generation, int line);
+    return {4'(slot), 16'(generation), 5'(line)};
   endfunction
 
   // A burst takes the list of the newest open at or timeouts_before its AR edge.
@@ -225,9 +239,24 @@
     return count;
   endfunction
 
+  // Opens of a slot after edge first and before edge last, which a check
+  // taken at edge last has seen.
+  function automatic int opens_between(int slot, int first, int last);
+    int count;
+    count = 0;
+    for (int i = 0; i < open_log[slot].size(); i++) begin
+      if (open_log[slot][i] > first && open_log[slot][i] < last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  string wrap_case = "";
+
   task automatic fail(string text);
     errors++;
-    $error("cycle %0d: %s", cycle, text);
+    $error("cycle %0d: %s%s", cycle, wrap_case, text);
   endtask
 
   // ------------------------------------------------------------------ writer
@@ -303,6 +332,8 @@
     burst.order        = ar_count++;
     burst.timed        = 1'b0;
     burst.received     = 0;
+    burst.exact        = 1'b0;
+    burst.held_from    = beats;
     by_id[id].push_back(burst);
     outstanding++;
   endtask
@@ -355,9 +386,18 @@
         counted_timeouts++;
       end
     end
+    if (!rst && (wrap_valid != (slot_open_valid && (open_log[slot_open_slot].size() % 256 == 255)))) begin
+      fail($sformatf("wrap_valid %0b on open %0d of slot %0d", wrap_valid, open_log[slot_open_slot].size() + 1, slot_open_slot));
+    end
+    if (!rst && wrap_valid && (wrap_slot != slot_open_slot)) begin
+      fail($sformatf("wrap_slot %0d for an open of slot %0d", wrap_slot, slot_open_slot));
+    end
     if (!rst && slot_open_valid) begin
       open_log[slot_open_slot].push_back(cycle);
     end
+    if (!rst && chk_valid) begin
+      last_check[chk_slot][chk_line] = cycle;
+    end
     if (!rst && lst_arvalid && lst_arready) begin
       ar_time_log.push_back($realtime);
       ar_edge_log.push_back(cycle);
@@ -395,7 +435,9 @@
     if (lst_rlast != (burst.received == burst.beats - 1)) begin
       fail($sformatf("id %0d beat %0d: rlast %0b", lst_rid, burst.received, lst_rlast));
     end
-    if (lst_rresp == RESP_OKAY) begin
+    if (burst.exact && line <= 31 && !burst.bad) begin
+      check_exact_beat(burst, line);
+    end else if (lst_rresp == RESP_OKAY) begin
       if (line > 31 || burst.bad) begin
         fail($sformatf("id %0d line %0d: OKAY for a beat that must be SLVERR", lst_rid, line));
       end else if (!content.exists(key(burst.slot, burst.gen, line))) begin
@@ -423,6 +465,42 @@
     end
   endtask
 
+  // A read of the wrap cases is judged at the edge of its last check. It is
+  // SLVERR after any open of its slot since the AR handshake, else OKAY with
+  // the line of its own list wherever that list holds the line.
+  task automatic check_exact_beat(burst_t burst, int line);
+    int checked;
+    int opens;
+    checked = last_check[burst.slot][line];
+    opens   = opens_between(burst.slot, ar_edge_log[burst.order], checked);
+    if (lst_rresp == RESP_SLVERR) begin
+      r_errors++;
+      if (lst_rdata !== '0) begin
+        fail("SLVERR beat with data");
+      end
+    end
+    if (checked <= ar_edge_log[burst.order]) begin
+      fail($sformatf("id %0d slot %0d line %0d: no check after the AR handshake", lst_rid, burst.slot, line));
+    end else if (burst.received >= burst.held_from && opens == 0) begin
+      fail($sformatf("id %0d slot %0d line %0d: held beat checked before any open of its slot",
+                     lst_rid, burst.slot, line));
+    end else if (opens != 0) begin
+      if (lst_rresp != RESP_SLVERR) begin
+        fail($sformatf("id %0d slot %0d line %0d: rresp %0d after %0d opens since its AR handshake",
+                       lst_rid, burst.slot, line, lst_rresp, opens));
+      end
+    end else if (content.exists(key(burst.slot, burst.gen, line))) begin
+      if (lst_rresp != RESP_OKAY) begin
+        fail($sformatf("id %0d slot %0d line %0d: rresp %0d with no open since its AR handshake",
+                       lst_rid, burst.slot, line, lst_rresp));
+      end else if (lst_rdata !== content[key(burst.slot, burst.gen, line)]) begin
+        fail($sformatf("id %0d slot %0d line %0d: data of another list or line", lst_rid, burst.slot, line));
+      end
+    end else if (lst_rresp != RESP_SLVERR) begin
+      fail($sformatf("id %0d slot %0d line %0d: rresp %0d past the end of its list", lst_rid, burst.slot, line, lst_rresp));
+    end
+  endtask
+
   // ------------------------------------------------------------------ lst_rready
   int ready_mode = 0;
 
@@ -626,6 +704,349 @@
     ready_mode = 0;
   endtask
 
+  // ------------------------------------------------------------------ use count wrap
+  // Wraps that met a waiting record of their own slot, by place.
+  int wrap_at_ar          = 0;
+  int wrap_at_queue       = 0;
+  int wrap_at_select_head = 0;
+  int wrap_at_select_cur  = 0;
+  int wrap_at_select_cand = 0;
+  int wrap_at_p1          = 0;
+  int wrap_at_cur_stopped = 0;
+  int wrap_at_cand        = 0;
+  int wrap_at_entry       = 0;
+  int wrap_at_allocation  = 0;
+
+  always @(posedge clk) begin
+    if (!rst && wrap_valid) begin
+      if (u_inbound.ar_valid && u_inbound.ar_q.slot == wrap_slot) begin
+        wrap_at_ar++;
+      end
+      for (int i = 1; i < 8; i++) begin
+        if (i < u_inbound.queue_count && u_inbound.queue[i].slot == wrap_slot) begin
+          wrap_at_queue++;
+        end
+      end
+      if (u_inbound.sel_valid && u_inbound.sel.slot == wrap_slot) begin
+        if (u_inbound.sel_from_cand) begin
+          wrap_at_select_cand++;
+        end else if (u_inbound.cur_valid) begin
+          wrap_at_select_cur++;
+        end else begin
+          wrap_at_select_head++;
+        end
+      end
+      if (u_inbound.p1_valid && u_inbound.p1.slot == wrap_slot) begin
+        wrap_at_p1++;
+      end
+      if (u_inbound.cur_valid && !u_inbound.sel_valid && u_inbound.cur.slot == wrap_slot) begin
+        wrap_at_cur_stopped++;
+      end
+      if (u_inbound.cand_valid && !u_inbound.sel_from_cand && u_inbound.cand.slot == wrap_slot) begin
+        wrap_at_cand++;
+      end
+      for (int e = 0; e < 16; e++) begin
+        if (u_inbound.entry_valid[e] && !u_inbound.entry_streaming[e] && u_inbound.entry[e].slot == wrap_slot) begin
+          wrap_at_entry++;
+        end
+      end
+      if ((u_inbound.alloc_from_hold && u_inbound.p1.slot == wrap_slot) ||
+          (u_inbound.alloc_from_head && u_inbound.head.slot == wrap_slot)) begin
+        wrap_at_allocation++;
+      end
+    end
+  end
+
+  task automatic expect_wrap_at(string place, int count);
+    $display("read path: wraps at %s %0d", place, count);
+    if (count == 0) begin
+      fail($sformatf("no wrap met a waiting read at %s", place));
+    end
+  endtask
+
+  // An empty walk; the slot is DONE again at the walk end.
+  task automatic open_empty(int slot);
+    while (slot_filling[slot]) @(negedge clk);
+    open_slot(slot);
+    end_walk(slot, 0);
+  endtask
+
+  // Opens a slot count times, the last with a whole list.
+  task automatic reopen(int slot, int count);
+    for (int i = 1; i < count; i++) begin
+      open_empty(slot);
+    end
+    while (slot_filling[slot]) @(negedge clk);
+    write_list(slot, 2048, 0);
+  endtask
+
+  task automatic set_use(int slot, int count);
+    int opens;
+    while (slot_filling[slot]) @(negedge clk);
+    opens = (count + 256 - int'(slot_use[8*slot +: 8])) % 256;
+    if (opens != 0) begin
+      reopen(slot, opens);
+    end
+  endtask
+
+  // The reference judges these reads by the last check of each line, so no
+  // other open burst may cover the same line of the slot.
+  task automatic wrap_read(int id, int slot, int line, int beats, int held_from);
+    for (int other = 0; other < 256; other++) begin
+      for (int i = 0; i < by_id[other].size(); i++) begin
+        if (by_id[other][i].slot == slot && by_id[other][i].line < line + beats &&
+            line < by_id[other][i].line + by_id[other][i].beats) begin
+          fail($sformatf("wrap case read id %0d overlaps id %0d on slot %0d", id, other, slot));
+        end
+      end
+    end
+    read(id, slot, line, beats);
+    by_id[id][$].exact     = 1'b1;
+    by_id[id][$].held_from = held_from;
+  endtask
+
+  task automatic expect_landing(int slot, int open_index, int order, int offset);
+    int landed;
+    landed = open_log[slot][open_index] - ar_edge_log[order];
+    if (landed != offset) begin
+      fail($sformatf("wrap open landed %0d edges after the AR handshake, %0d intended", landed, offset));
+    end
+  endtask
+
+  // A 16-beat read of slot 1 at count 255 into an idle inbound. The wrap
+  // open lands offset edges after its AR handshake edge, lst_rready falls
+  // three edges in, and the burst stops in the issue stages.
+  task automatic wrap_issue(int offset, int opens);
+    int open_index;
+    int order;
+    wrap_case = $sformatf("issue stages, wrap at +%0d, %0d opens: ", offset, opens);
+    set_use(1, 255);
+    repeat (4) @(negedge clk);
+    open_index = open_log[1].size();
+    order      = ar_count;
+    fork
+      wrap_read(80, 1, 0, 16, 8);
+      begin
+        repeat (offset) @(negedge clk);
+        open_empty(1);
+      end
+      begin
+        repeat (3) @(negedge clk);
+        ready_mode = 2;
+      end
+    join
+    expect_landing(1, open_index, order, offset);
+    reopen(1, opens - 1);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // The same with a stopped burst of slot 2 ahead, so the read of slot 1
+  // takes its count into the AR queue.
+  task automatic wrap_queued(int offset);
+    int open_index;
+    int order;
+    wrap_case = $sformatf("AR queue, wrap at +%0d, 256 opens: ", offset);
+    set_use(1, 255);
+    ready_mode = 2;
+    read(79, 2, 0, 8);
+    repeat (12) @(negedge clk);
+    open_index = open_log[1].size();
+    order      = ar_count;
+    fork
+      wrap_read(81, 1, 3, 1, 0);
+      begin
+        repeat (offset) @(negedge clk);
+        open_empty(1);
+      end
+    join
+    expect_landing(1, open_index, order, offset);
+    reopen(1, 255);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // A read of slot 1 at queue place 2 behind two bursts of slot 2, so it
+  // moves up when the 3-beat burst ends, around the wrap open, and then
+  // waits behind the stopped 8-beat burst.
+  task automatic wrap_shift(int offset);
+    wrap_case = $sformatf("AR queue shift, wrap at +%0d, 256 opens: ", offset);
+    set_use(1, 255);
+    ready_mode = 2;
+    repeat (4) @(negedge clk);
+    fork
+      begin
+        read(77, 2, 0, 3);
+        read(78, 2, 4, 8);
+        wrap_read(81, 1, 3, 1, 0);
+      end
+      begin
+        repeat (offset) @(negedge clk);
+        open_empty(1);
+      end
+    join
+    reopen(1, 255);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // A read of slot 1 at count 255 is held, because line 6 is not written,
+  // and goes into the hold table. The walk ends offset edges after the AR
+  // handshake and the wrap open one edge later, around the allocation
+  // cycle. A stopped burst of slot 2 then keeps the entry waiting as the
+  // candidate.
+  task automatic wrap_allocate(int offset);
+    int open_index;
+    int order;
+    wrap_case = $sformatf("hold table allocation, wrap at +%0d, 256 opens: ", offset);
+    set_use(1, 254);
+    while (slot_filling[1]) @(negedge clk);
+    open_slot(1);
+    write_lines(1, 0, 4, 256, 0);
+    repeat (10) @(negedge clk);
+    ready_mode = 2;
+    open_index = open_log[1].size();
+    order      = ar_count;
+    fork
+      begin
+        wrap_read(94, 1, 6, 1, 0);
+        read(79, 2, 0, 16);
+      end
+      begin
+        repeat (offset) @(negedge clk);
+        end_walk(1, 256);
+        open_empty(1);
+      end
+    join
+    expect_landing(1, open_index, order, offset + 1);
+    reopen(1, 255);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // Reads of slot 1 in AR queue places 1 to 6 behind a stopped burst.
+  task automatic wrap_queue(int opens, int mode);
+    wrap_case = $sformatf("AR queue places 1 to 6, ready mode %0d, %0d opens: ", mode, opens);
+    set_use(1, 255);
+    ready_mode = 2;
+    read(79, 2, 0, 8);
+    for (int i = 0; i < 6; i++) begin
+      int beats;
+      beats = 1 + i % 3;
+      wrap_read(82 + i, 1, 4 * i, beats, (mode == 2) ? 0 : beats);
+    end
+    ready_mode = mode;
+    reopen(1, opens);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // A read of slot 1 waits in the hold table behind a held read of the same
+  // ID on slot 3, which is still filling. A read of another ID passes it.
+  task automatic wrap_hold(int opens);
+    wrap_case = $sformatf("hold table, %0d opens: ", opens);
+    set_use(1, 255);
+    while (slot_filling[3]) @(negedge clk);
+    open_slot(3);
+    write_lines(3, 0, 1, 2048, 0);
+    read(90, 3, 5, 1);
+    wrap_read(90, 1, 0, 4, 0);
+    wrap_read(91, 1, 8, 1, 1);
+    repeat (10) @(negedge clk);
+    reopen(1, opens);
+    write_lines(3, 1, 31, 2048, 0);
+    end_walk(3, 2048);
+    wait_idle();
+  endtask
+
+  // A held read of slot 1 is made the candidate by its walk end, and waits
+  // there behind a burst of slot 2 that is stopped in the issue stages.
+  task automatic wrap_candidate(int opens);
+    wrap_case = $sformatf("candidate, %0d opens: ", opens);
+    while (slot_filling[1]) @(negedge clk);
+    open_slot(1);
+    write_lines(1, 0, 4, 256, 0);
+    wrap_read(92, 1, 8, 1, 0);
+    repeat (10) @(negedge clk);
+    ready_mode = 2;
+    read(79, 2, 0, 16);
+    repeat (12) @(negedge clk);
+    end_walk(1, 256);
+    reopen(1, opens);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  // A 12-beat read of slot 1 at count 255 waits in the hold table behind a
+  // held read of its ID on slot 3. The last line that read needs is written
+  // and the wrap open lands offset edges later, around the cycles in which
+  // the read becomes the candidate and is selected from it.
+  task automatic wrap_select_candidate(int offset);
+    wrap_case = $sformatf("select from the candidate, wrap at +%0d, 256 opens: ", offset);
+    set_use(1, 255);
+    while (slot_filling[3]) @(negedge clk);
+    open_slot(3);
+    write_lines(3, 0, 5, 2048, 0);
+    ready_mode = 2;
+    read(93, 3, 5, 1);
+    wrap_read(93, 1, 0, 12, 8);
+    repeat (10) @(negedge clk);
+    fork
+      write_lines(3, 5, 1, 2048, 0);
+      begin
+        repeat (offset) @(negedge clk);
+        open_empty(1);
+      end
+    join
+    reopen(1, 255);
+    write_lines(3, 6, 26, 2048, 0);
+    end_walk(3, 2048);
+    ready_mode = 0;
+    wait_idle();
+  endtask
+
+  task automatic test_use_count_wrap();
+    int offsets_short [5] = '{0, 1, 2, 4, 8};
+    write_list(2, 2048, 0);
+    for (int offset = 0; offset <= 10; offset++) begin
+      wrap_issue(offset, 256);
+    end
+    foreach (offsets_short[i]) begin
+      wrap_issue(offsets_short[i], 255);
+      wrap_issue(offsets_short[i], 257);
+    end
+    for (int offset = 0; offset <= 3; offset++) begin
+      wrap_queued(offset);
+    end
+    for (int opens = 255; opens <= 257; opens++) begin
+      wrap_queue(opens, 2);
+      wrap_hold(opens);
+      wrap_candidate(opens);
+    end
+    wrap_queue(256, 1);
+    for (int offset = 0; offset <= 8; offset++) begin
+      wrap_shift(offset);
+    end
+    for (int offset = 1; offset <= 5; offset++) begin
+      wrap_allocate(offset);
+    end
+    for (int offset = 0; offset <= 16; offset++) begin
+      wrap_select_candidate(offset);
+    end
+    wrap_case = "";
+
+    expect_wrap_at("the AR register", wrap_at_ar);
+    expect_wrap_at("AR queue places 1 to 7", wrap_at_queue);
+    expect_wrap_at("a select from the queue head", wrap_at_select_head);
+    expect_wrap_at("a select from the current burst", wrap_at_select_cur);
+    expect_wrap_at("a select from the candidate", wrap_at_select_cand);
+    expect_wrap_at("the check result stage", wrap_at_p1);
+    expect_wrap_at("a stopped current burst", wrap_at_cur_stopped);
+    expect_wrap_at("the candidate register", wrap_at_cand);
+    expect_wrap_at("a hold entry", wrap_at_entry);
+    expect_wrap_at("a hold table allocation", wrap_at_allocation);
+  endtask
+
   // ------------------------------------------------------------------ sequence
   initial begin
     for (int s = 0; s < 16; s++) begin
@@ -646,6 +1067,7 @@
     test_model_cases();
     test_write_rate();
     test_random(40);
+    test_use_count_wrap();
 
     repeat (4) @(negedge clk);
     if (counted_beats != r_beats || counted_errors != r_errors) begin
