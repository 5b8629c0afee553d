Release 2.2: the read check is exact at any number of opens (Oxbow-PLB
Specification, section 13, the seventh change). Applied by eco/eco.mk to a
copy of rtl/; the RTL of release 2.1 stays as it is.

--- a/rtl/oxbow_plb.sv
+++ b/rtl/oxbow_plb.sv
@@ -210,7 +210,10 @@
   logic [3:0]               chk_slot;
   logic [4:0]               chk_line;
   logic [7:0]               chk_use;
+  logic                     chk_wrapped;
   logic [1:0]               chk_result;
+  logic                     wrap_valid;
+  logic [3:0]               wrap_slot;
   logic [16*8-1:0]          slot_use;
   logic [16*2-1:0]          slot_state;
   logic [15:0]              slot_changed;
@@ -479,7 +482,10 @@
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
@@ -506,7 +512,10 @@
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
--- a/rtl/plb_scoreboard.sv
+++ b/rtl/plb_scoreboard.sv
@@ -29,8 +29,12 @@
   input  logic [3:0]      chk_slot,
   input  logic [4:0]      chk_line,
   input  logic [7:0]      chk_use,
+  input  logic            chk_wrapped,
   output logic [1:0]      chk_result,
 
+  output logic            wrap_valid,
+  output logic [3:0]      wrap_slot,
+
   output logic [16*8-1:0] slot_use,
   output logic [16*2-1:0] slot_state,
   output logic [15:0]     slot_changed
@@ -146,6 +150,12 @@
     assign slot_use[8*s +: 8]     = use_count[s];
   end
 
+  // ------------------------------------------------------------------ use count wrap
+  // An open that takes a slot's count from 255 back to 0. Every read record
+  // of that slot keeps it, so a later equal count is never taken as a match.
+  assign wrap_valid = slot_open_valid && (&use_count[slot_open_slot]);
+  assign wrap_slot  = slot_open_slot;
+
   // ------------------------------------------------------------------ read check
   logic [11:0] check_fill;
   logic [1:0]  check_state;
@@ -161,7 +171,7 @@
   assign line_start  = {1'b0, chk_line, 6'd0};
 
   always_comb begin
-    if (check_use != chk_use) begin
+    if ((check_use != chk_use) || chk_wrapped) begin
       check_next = CHECK_ERROR;
     end else if (check_state == SLOT_FREE) begin
       check_next = CHECK_HOLD;
--- a/rtl/plb_inbound.sv
+++ b/rtl/plb_inbound.sv
@@ -28,7 +28,10 @@
   output logic [3:0]      chk_slot,
   output logic [4:0]      chk_line,
   output logic [7:0]      chk_use,
+  output logic            chk_wrapped,
   input  logic [1:0]      chk_result,
+  input  logic            wrap_valid,
+  input  logic [3:0]      wrap_slot,
   input  logic [16*8-1:0] slot_use,
   input  logic [16*2-1:0] slot_state,
   input  logic [15:0]     slot_changed,
@@ -121,8 +124,23 @@
   // scoreboard state that the first check also sees.
   assign ar_use = slot_use[8*ar_q.slot +: 8];
 
+  // ------------------------------------------------------------------ wrap flags
+  // Each read record carries a flag, kept beside the record and not in it,
+  // that is set by a wrap of its slot's use count from the cycle its count
+  // is taken. A set flag fails the check whatever the count reads.
+  function automatic logic wrap_hit(input logic [3:0] slot);
+    return wrap_valid && (wrap_slot == slot);
+  endfunction
+
+  logic             head_wrapped;
+  logic             sel_wrapped;
+  logic             cur_wrapped;
+  logic             p1_wrapped;
+  logic             cand_wrapped;
+
   // ------------------------------------------------------------------ AR queue
   burst_t queue [QUEUE_DEPTH];
+  logic [QUEUE_DEPTH-1:0] queue_wrapped;
   logic [3:0] queue_count;
   logic       queue_nonempty;
   logic       queue_pop;
@@ -134,6 +152,8 @@
   logic [8:0] head_line;
   logic [7:0] head_left;
 
+  assign head_wrapped = queue_nonempty && queue_wrapped[0];
+
   always_comb begin
     head_valid = queue_nonempty || ar_valid;
     if (queue_nonempty) begin
@@ -154,6 +174,7 @@
   logic [HOLDS-1:0]   entry_streaming;
   logic [HOLDS-1:0]   entry_recheck;
   logic [HOLDS-1:0]   entry_timedout;
+  logic [HOLDS-1:0]   entry_wrapped;
   logic [3:0]         entry_older [HOLDS];
   logic [15:0]        entry_timer [HOLDS];
   burst_t [HOLDS-1:0] entry;
@@ -253,6 +274,7 @@
     sel_index      = cur_index;
     sel_timedout   = cur_timedout;
     sel            = cur;
+    sel_wrapped    = cur_wrapped;
     if (cur_valid) begin
       sel_valid      = credit && !cancel;
       sel_from_entry = cur_from_entry;
@@ -264,11 +286,13 @@
       sel_index      = cand_index;
       sel_timedout   = cand_timedout;
       sel            = cand;
+      sel_wrapped    = cand_wrapped;
     end else begin
       sel_valid      = credit && head_valid && !head_busy && !head_wait && !head_blocked;
       sel_from_head  = 1'b1;
       sel_timedout   = 1'b0;
       sel            = head;
+      sel_wrapped    = head_wrapped;
     end
   end
 
@@ -280,6 +304,7 @@
   assign chk_slot  = sel.slot;
   assign chk_line  = sel.line[4:0];
   assign chk_use   = sel.use_count;
+  assign chk_wrapped = sel_wrapped;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -318,6 +343,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (sel_valid) begin
+      cur_wrapped <= sel_wrapped || wrap_hit(sel.slot);
+      p1_wrapped  <= sel_wrapped || wrap_hit(sel.slot);
+    end else begin
+      cur_wrapped <= cur_wrapped || wrap_hit(cur.slot);
+      p1_wrapped  <= p1_wrapped || wrap_hit(p1.slot);
+    end
+  end
+
   // ------------------------------------------------------------------ issue stage
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -401,6 +436,18 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      if (queue_push && (4'(i) == queue_count - 4'(queue_pop))) begin
+        queue_wrapped[i] <= wrap_hit(ar_q.slot);
+      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
+        queue_wrapped[i] <= queue_wrapped[i+1] || wrap_hit(queue[i+1].slot);
+      end else begin
+        queue_wrapped[i] <= queue_wrapped[i] || wrap_hit(queue[i].slot);
+      end
+    end
+  end
+
   logic entry_freed;
 
   assign entry_freed = end_now && p1_from_entry;
@@ -533,6 +580,14 @@
 
     assign alloc_burst = alloc_from_hold ? p1 : head;
 
+    always_ff @(posedge clk) begin
+      if (alloc_here) begin
+        entry_wrapped[e] <= (alloc_from_hold ? p1_wrapped : head_wrapped) || wrap_hit(alloc_burst.slot);
+      end else begin
+        entry_wrapped[e] <= entry_wrapped[e] || wrap_hit(entry[e].slot);
+      end
+    end
+
     plb_clock_gate u_key_gate (
       .clk         (clk),
       .enable      (alloc_here),
@@ -600,6 +655,7 @@
     cand_index    <= pick_index;
     cand          <= entry[pick_index];
     cand_timedout <= entry_timedout[pick_index];
+    cand_wrapped  <= entry_wrapped[pick_index] || wrap_hit(entry[pick_index].slot);
   end
 
   // ------------------------------------------------------------------ output FIFO
