=======================
Oxbow-PLB Specification
=======================

1 Design
========

1.1 Function
------------

Oxbow-PLB builds NVMe page lists for one GPU-facing x16 port of the storage-accelerator PCIe switch, which holds four of these blocks. A command names a virtual buffer, the root of the GPU's four-level page table and one of 16 list slots. The block walks the table, turns the physical frames of the buffer into PRP entries or SGL Data Block descriptors, writes them into a 32 KB list memory and serves that memory to the drives over an AXI4 read slave. A drive may start reading a list while it is still being written, and every read is held until the line it addresses has been written.

The block is one flat level, ``oxbow_plb``, built on ASAP7 with metal up to M7. It comes in two speed grades of one RTL: release 1.3 runs ``clk_core`` at 875 MHz, and release 2.0 at 1.0 GHz, whose targets are given in section 7. It contains ten SRAM macros and, at eight walk contexts, the standard cells planned for each unit in section 1.3. Because the design is flat, sign-off timing already covers every path, so no separate flat-timing step exists.

The ports, the command and status records, the register map and the outcome of every request that can meet another are defined in Oxbow-PLB Interface. This document describes how the block produces that behaviour and how it is sized and laid out.

1.2 Units
---------

Every unit is one module and runs on ``clk_core``, except the ring node, which runs on ``clk_ring``. The units are listed in the following table.

================== ============================================================ ==============================
Module             Function                                                     Main storage
================== ============================================================ ==============================
``plb_intake``     Command register, slot and format checks, tickets, status    Status FIFO, ``WALK_CONTEXTS``
                   records                                                      entries
``plb_walker``     Context table, walk state machines, walk-cache lookups,      Context table (flip-flops)
                   next-level prefetch, AR arbitration, R routing by ID
``plb_walk_cache`` Lookup, fill and invalidation sweep of the walk cache        Two 128x64 macros
``plb_leaf``       Entry checks on eight entries per beat, runs of consecutive  Open run of each context
                   frames
``plb_formatter``  Packing of entries or descriptors into 64-byte lines         Partial line of each context
``plb_list_mem``   Eight list macros in two groups, a line queue and arbiter    Eight 256x128 macros
                   per group, lane muxes
``plb_scoreboard`` Slot state, fill pointer and use count, one-cycle beat check 16 slot entries
``plb_inbound``    AXI4 read slave, AR queue, hold table, burst sequencing,     AR queue, hold table, output
                   time-out, output FIFO                                        FIFO
``plb_regs``       Registers and counters on ``clk_core``                       Flip-flops
``plb_ring_node``  Ring stop on ``clk_ring`` and its crossing to ``plb_regs``   One request buffer
================== ============================================================ ==============================

Every macro and library cell that the RTL names sits behind a wrapper: ``plb_sram_256x128``, ``plb_sram_128x64``, ``plb_clock_gate`` (an ICG whose test enable is ``scan_en``), ``plb_sync`` (two flip-flops) and ``plb_reset_sync`` (two flip-flops, active-high synchronous output).

1.3 Walk contexts and planned size
----------------------------------

The number of walk contexts, ``WALK_CONTEXTS``, is the parameter that moves the size most. A walk keeps its slot in the FILLING state until it ends, and a command to a FILLING slot is refused, so at most 16 walks can be in flight. Contexts above 16 would add logic that can never hold a walk. The parameter is therefore limited to 8 to 16, which lies within the 8 to 24 that the requirements accept. Walks in flight equal the contexts, so at a given fabric latency the walk throughput scales with the context count.

The requirements estimate the block at about 48,000 placed instances plus the ten macros. ``WALK_CONTEXTS`` was set after the first synthesis and the first placement, to the value that brings the placed-cell count (standard cells other than tap, fill and decap) nearest that estimate. No value in range comes near it, so the parameter is 8, the lower end of the range. No logic is added or removed to reach a size. The counts of the sizing runs are given in the following table.

==================== ======================== ======== ============
Run                  Netlist                  Contexts Placed cells
==================== ======================== ======== ============
place_first          RTL at a2c1e32           16       92,042
place_contexts_8     RTL at a2c1e32           8        76,913
place_second         RTL at 101c066           8        86,916
place_third          RTL at d16dff4           8        87,475
==================== ======================== ======== ============

Each context costs about 1,890 placed cells (the difference between the first two runs, divided by eight contexts), so even the lower end of the range places 1.6 times the estimate before the clock tree. The later netlists at 8 contexts carry the RTL changes made after the sizing run and are about 10,000 cells larger.

The estimate of about 48,000 therefore cannot be the planned size. The planned size is derived instead for each unit from the synthesized netlist at 8 contexts, and to it are added the cells that scan, the clock tree and the repair insert up to the layout after the tree. The layout is held to within 15% of this figure either way by the project check ``placed_cells``, which reads it from the table below. The table is regenerated by ``make planned-size`` whenever the netlist or the layout flow changes, and the run that built the layout is named in it.

.. include:: planned_size.rst

The size beyond the estimate lies mainly in three places:

- the 512-bit data paths, because the formatter keeps a partial line for every context, the list memory queues whole lines in front of each group (section 5.3), and the inbound unit holds a five-beat output FIFO and an output register of 512-bit beats,
- the flip-flops themselves, because every ASAP7 scan flip-flop has only an inverted output and no flip-flop has an enable. Of the 3,785 registers that no clock gate drives, those that load on an enable need a multiplexer in front of them, and 10,488 inverters stand on flip-flop outputs (Oxbow-PLB Power and Area Recovery, section 3),
- the repair after the tree, about 2,800 buffers for slew, capacitance and setup and 4,230 for hold, of which 908 stand on scan-in paths. Once the scan chains were stitched again by clock leaf, the hold buffers on scan-in paths fell from 7,258 to about 500 before the banks were gated (Oxbow-PLB Scan Chains by Clock Leaf).

The cell figure of 96,000 in the sign-off limits is a ceiling, set on purpose at twice the estimate because synthesis settings alone move the cell count by about half. It is not the planned size.

1.4 Throughput
--------------

The inbound port must carry the 448 Gb/s payload of a Gen5 x16 port. A 512-bit beat at 875 MHz carries 512 x 0.875 = 448 Gb/s, so the port needs one read beat in every cycle. At the 1.0 GHz grade the same beat carries 512 Gb/s, the raw rate of a Gen5 x16 link. The walker side takes one 64-byte leaf beat a cycle, which holds eight entries and gives at most one 64-byte PRP line a cycle.

The list memory has two groups, each of which takes one access a cycle. One read and one write a cycle therefore use the whole capacity of the two groups, and both can proceed only when they fall in different groups. Consecutive lines of a slot alternate between the groups, so a streaming read and a streaming writer both alternate, and the writer takes whichever group the read leaves free. Each group has its own line queue, so a write waiting for one group never blocks a write to the other. On a group conflict the read wins and the write waits in its queue.

An unmerged SGL beat gives eight descriptors of 16 bytes, which is two lines, so unmerged SGL walks are taken at one leaf beat every two cycles. The sustained workload run of the testbench must show at least 900 leaf beats and 900 read beats per 1,000 cycles at once for PRP walks, and at least 450 leaf beats per 1,000 cycles for unmerged SGL. A burst can start behind the last beat of the one ahead (section 6.5), so short bursts of finished lists, with no burst holding or waiting in the hold table, take one beat a cycle too; Oxbow-PLB Interface, section 5.4 lists the cases in which the next burst leaves later. In the same run, bursts of 1, 2, 4, 8, 16 and 32 beats of finished lists, with no list write and at least four ARs waiting, must each give at least 900 read beats per 1,000 cycles (``short_read_beats_per_kcycle`` is the lowest). With PRP walks of 256 pages running back to back on slots 0 to 7 and drives reading the lists that are being written beside reads of finished lists, in the eight cases of the run's early-read phase, every case must give at least 900 leaf beats and 900 read beats per 1,000 cycles (``early_leaf_beats_per_kcycle`` and ``early_read_beats_per_kcycle`` are the lowest).

2 Commands and walks
====================

2.1 Command intake
------------------

A descriptor is taken from ``cmd_`` only when a status ticket and a walk context are both free. There are ``WALK_CONTEXTS`` tickets, as many as the entries of the status FIFO. A ticket is taken at the command handshake and returned when the status record leaves on ``sts_``. A walk also takes a walk context, which is freed once all of its table reads have returned and the leaf and formatter stages hold no more state for it. A context can therefore stay busy after the status of its walk has left, while the beats of a leaf burst that it no longer needs are still arriving, so a free ticket does not imply a free context and both are checked. An accepted command never waits inside the block for a context, and a finished walk always finds room in the status FIFO, so it never waits for ``sts_ready`` before its slot turns DONE.

``cmd_valid`` goes straight to a flip-flop, and the intake sees a handshake one edge after it, from the registered ``cmd_valid`` and the registered ``cmd_ready``. ``cmd_ready`` is low for one cycle after every cycle in which it was high, whether or not a command was taken, so it is high at most every other cycle and the intake takes at most one command every two cycles. It is also low during reset and while any sweep runs. The intake does not decode a command before taking it, so it waits for a free ticket and a free context also when the next command would complete at once.

A command that opens a slot does so on the clock edge right after its handshake edge (section 6.1). Commands that complete at once (BAD_FORMAT, SLOT_BUSY) leave the slot untouched. Status records leave in completion order. The rules for each format are given in Oxbow-PLB Interface, section 3.

2.2 Table walk
--------------

The walk uses virtual address bits 47:39, 38:30, 29:21 and 20:12 as the indices into the tables of levels 4, 3, 2 and 1 (the leaf). Each table is a 4 KB page of 512 entries of 8 bytes. An entry is present when bit 0 is set, and bits 51:12 hold the next frame. Large pages are not supported. At levels 3 and 2 a set bit 7 marks an entry that maps a 1 GB or a 2 MB page, and at level 4 the bit is reserved, so a directory entry with bit 7 set is not followed as a table pointer. At the leaf, bit 7 is not a size bit and is ignored.

A walk first looks up the walk cache for its level-2 entry, then for its level-3 entry, then for its level-4 entry, one lookup a cycle. A hit at level 2 gives the leaf table at once. Otherwise the walk reads the directory entries below the hit nearest the leaf, or from the root when every lookup misses, each as a single 64-byte beat that contains the entry. A directory entry that is not present, or that has bit 7 set, ends the walk with PAGE_FAULT at the level of that entry, and nothing is written for the pages under it. The two cases give the same status, list bytes and pages listed, and neither installs the entry in the walk cache (section 2.3).

The leaf table is read in INCR bursts of up to 64 beats that never leave the 4 KB table. A burst runs from the beat holding the first entry that the buffer needs to the beat holding the last. A buffer spans at most 257 pages, so it touches at most two leaf tables. While the first leaf burst streams, the walker looks up or reads the level-2 entry of the second table and issues the second leaf burst on the same ID before the first ends (next-level prefetch). A buffer that spans two leaf tables therefore streams without a fabric round trip between them. Each context has at most one directory read and two leaf bursts outstanding, and ``tbl_arid`` is {leaf flag, context number}, so AXI4 keeps the two leaf bursts of one context in order.

The fabric may interleave read data of different IDs by beat. The leaf and formatter stages therefore keep an open run and a partial line for every context.

2.3 Walk cache
--------------

The walk cache holds upper-level entries in two ``fakeram7_128x64`` macros, one for tags and one for entries. It is direct mapped with 128 entries. The index is a hash of the level, the virtual-address prefix of that level and the root frame. The prefix p of an entry at level L is va[47:12 + 9(L - 1)], right-aligned in 27 bits (va[47:21] at level 2 and va[47:39] at level 4), r is the root frame, and the index is p[6:0] ^ p[13:7] ^ p[20:14] ^ p[26:21] ^ r[6:0] ^ r[13:7] ^ r[20:14] ^ r[27:21] ^ r[34:28] ^ r[39:35] ^ s, with s equal to 0x2A at level 3, 0x55 at level 4 and 0 at level 2. The tag keeps the valid bit, the level, the root frame and the prefix bits that the index does not recover (63 bits for a level-2 key). The address is registered into the macros, and the tag compare after the macro output is registered as hit or miss, so the lookup completes in the macro read cycle.

All 128 entries are swept invalid after every core reset and on every invalidate command. A sweep takes 128 cycles, and ``cmd_ready`` is low and lookups wait while it runs. Each context has a fill-permission flag. The flag is set only when the context is allocated to a new command, and it is cleared in every context when a sweep starts. Only a directory entry that is present and has bit 7 clear is installed. A context installs entries only while its flag is set, and fills that arrive during a sweep are dropped. A directory read issued before an invalidate can therefore never install an entry after it (section 6.4).

3 List formats
==============

For PRP, every page of the buffer gives one 8-byte entry. Entry 0 is the first frame shifted left by 12 with the byte offset of the buffer (virtual address bits 11:0) in its low bits, and every later entry is its frame shifted left by 12. A slot holds at most 256 entries, so a PRP transfer that spans more than 256 pages completes with LENGTH_ERROR before any table read. The number of pages is ((va[11:0] + length - 1) >> 12) + 1. For PRP, va[1:0] must be 0, because an NVMe PRP entry is dword aligned. An unaligned buffer uses SGL.

For SGL, every run of consecutive frames (frame i + 1 equal to frame i plus one) gives one 16-byte Data Block descriptor. Bytes 7:0 hold the address, which is the first frame of the run shifted left by 12 (with the byte offset for the first run). Bytes 11:8 hold the length in bytes of the part of the buffer within the run, and bytes 15:12 are zero (type 0h, Data Block). The last run is cut at the end of the buffer. A list holds at most 128 descriptors, and a walk that would write a 129th ends with LIST_FULL after the first 128.

Line l of a slot holds PRP entries 8l to 8l+7 (entry j at byte 8 x (j mod 8)) or SGL descriptors 4l to 4l+3. Lines are little-endian, so byte b of a line is bits 8b+7 to 8b of the line data. The unused tail of the last line is written as zeros, and the list length in bytes is 8 times the entries or 16 times the descriptors.

A non-present leaf entry ends the list before that page with PAGE_FAULT. An error response on a leaf beat ends the list before the first page of that beat that belongs to the buffer, with TABLE_READ_ERROR. One leaf beat can give up to three lines (two for an unmerged SGL beat, and one partial line flushed at the end of a walk). When the line queues are full, the leaf and formatter stages therefore stall back to the two-entry skid buffer behind ``tbl_rready``, and no line is lost.

4 Memories and address map
==========================

4.1 Macros
----------

The block holds exactly ten macros, each behind its wrapper, as the following table lists.

=========================== ===================== ===== ========================= ===============================================
Use                         Macro                 Count Size (um)                 Organization
=========================== ===================== ===== ========================= ===============================================
List memory, groups 0 and 1 ``fakeram_256x128``   8     16.72 x 84.0, pins on one 2 groups x 4 lanes, 256 lines of 16 bytes each
                                                        long edge on M4
Walk-cache tags             ``fakeram7_128x64``   1     16.72 x 21.6              128 entries of valid, level and tag
Walk-cache entries          ``fakeram7_128x64``   1     16.72 x 21.6              128 table entries
=========================== ===================== ===== ========================= ===============================================

The macro instances are ``u_list_mem.u_sram_g{G}_l{K}.u_macro`` (group G of 0 to 1, lane K of 0 to 3), ``u_walk_cache.u_sram_tag.u_macro`` and ``u_walk_cache.u_sram_entry.u_macro``. The kit ships no model of ``fakeram7_128x64``, and its model of ``fakeram_256x128`` ORs write data into the old contents, so the project uses behavioural models of its own that store the write data as given. The macros' Liberty views are typical only, so their timing carries the 10% derate that sign-off applies, and every figure that rests on them is an estimate.

4.2 List memory map
-------------------

Slot s holds the global lines 32s to 32s+31, and a line holds 64 bytes. Global line n lives in group n[0] at bank address n[8:1], which is {slot, line[4:1]}, and its 16-byte lane k (bytes 16k to 16k+15) lies in macro k of that group. Each slot therefore has 16 lines in each group, and a full slot holds 2,048 bytes. The inbound address uses ``lst_araddr[14:11]`` as the slot, [10:6] as the line and [5:0] as the byte within the line.

5 Read path
===========

5.1 Slot state and fill pointer
-------------------------------

The scoreboard keeps, for each slot, its state (FREE, FILLING or DONE), a 12-bit fill pointer, the count of written lines in each group, the final length once the walk has ended, and an 8-bit use count. The fill pointer is the number of bytes of the list written without a gap from line 0 (0 to 2,048). Each group writes in queue order, so the gap-free prefix follows from the two per-group counts, and the fill pointer is the smaller of 64 times the prefix lines and the final length once it is known. The fill pointer rises only at an edge on which a macro write is performed, and the walk end can cut it to the final length (section 6.5). A line that lands ahead of its predecessor in the other group is counted when the predecessor lands.

The walk reports its final length when its last line has been handed to the list memory (or at once when it writes nothing). The slot turns DONE, and its status is released, in the cycle in which the fill pointer reaches the final length. A command that opens a slot sets it to FILLING with fill 0 and increments its use count.

Every read beat is checked on its own. The check is a 16-to-1 mux of the slot entries and a 12-bit compare, and it is registered in one cycle. The outcomes of the check are listed in Oxbow-PLB Interface, section 5.3.

5.2 Read pipeline
-----------------

The read pipeline is arranged so that the first beat of a burst to a written line leaves in at most five edges, as the following table shows. Edge 0 is the AR handshake, and the budget holds when the line is written, the inbound pipeline is idle and ``lst_rready`` is high.

====== =========================================================================================
Edge   Action
====== =========================================================================================
0      The AR handshake loads the AR register
1      The scoreboard check, the group grant and the bank address are registered together
2      The macro read is performed
3      The lane mux register is loaded with the four lanes of the granted group
4      The output register is loaded, so ``lst_rvalid`` is high before edge 5
5      First R handshake
====== =========================================================================================

The macro read is issued at edge 1 before the result of the check is known. The registered result marks the beat valid or held at the lane mux, so the check does not add a stage. A read wins its group over the head of that group's write queue. The scoreboard check and the lane mux each have exactly one cycle by requirement, so they are closed physically (placement, sizing and Vt) and never split.

5.3 Queue and buffer sizes
--------------------------

A beat cannot stop once it is in the pipeline, so read beats are granted only against free entries of the output FIFO. A beat granted at edge 1 reaches the output register at edge 4 and leaves at edge 5 at the earliest, and the grant logic sees the freed entry one edge later. An entry is therefore in use for five cycles, so an output FIFO of at least five beats keeps one beat a cycle, and a smaller one would limit the rate to its depth in beats per five cycles.

A burst that must wait moves from the AR queue (8 entries) into the hold table (16 entries), so bursts to written lines pass it. A burst whose first line is unwritten when it is handshaken moves there without taking the issue stage, and a held burst is checked again only when its line has been written, its slot has changed state or it can no longer wait (section 6.3). The hold table has as many entries as there are slots, so an early read of every list can be held at once while other drives read finished lists at full rate.

When the hold table is full, a burst that must hold stays at the head of the AR queue and holds up every burst behind it, reads of finished lists included, until a held burst leaves the table. A held burst leaves when it proceeds or when its remaining beats end with SLVERR. A bus that keeps at most 16 bursts outstanding to unfinished lists (counting bursts that wait behind one of the same ID) never meets this limit.

Each registered ready has a two-entry skid buffer behind it, which covers the beat that the source may send in the cycle before it sees the ready fall. The status FIFO has ``WALK_CONTEXTS`` entries (section 2.1).

Each group queues four lines, and the formatter hands over a line whenever the queue of that line's own group has room. While a read streams, it takes each group every other cycle, so each group can write one line every two cycles and the two together one line a cycle, which is the leaf rate. When the fabric interleaves the beats of several contexts, the groups of consecutive lines no longer alternate, and a run of n lines to one group arrives in n cycles while that group writes only n/2 of them. A queue of D lines therefore absorbs a run of up to 2D lines to one group without stopping the formatter. With two lines per group and one ready for both groups, a full queue also stopped lines of the other group, and the workload run at 16 contexts gave 762 to 776 leaf and read beats per 1,000 cycles. With four lines per group and a ready for each group it gives 967 of each at the freeze (section 13).

6 Ordering rules
================

The ordering of list writes against inbound reads was model-checked with the rules below before the RTL of the list memory, scoreboard and inbound units was written, and again with the recheck rules of section 6.3 and the direct entry of section 6.5. Both models pass with every rule in place. With the cancellation of section 6.2 removed, the beats of a burst leave out of address order. With the wake in the cycle of a hold result, the wake by a line event or the recheck when an older burst of the ID ends removed (section 6.3), a held burst is left waiting after the event that should release it. With a start behind a held last beat not cancelled, or a direct entry that ignores queue bursts of its ID or its count of older bursts (section 6.5), bursts of one ID leave out of order. What the models contain, what they leave out and what their writer had to decide is recorded in Oxbow-PLB Protocol Model Check.

6.1 Admission
-------------

A command is admitted only with a reserved ticket and a free walk context (section 2.1), so it never waits in the intake between its handshake and the opening of its slot. The slot opens on the clock edge right after the command handshake edge. A read whose AR handshake falls on that edge or later sees the new list, and a read accepted earlier can never receive a line of it, because it carries the old use count. The reuse run of the testbench checks both sides of that edge.

6.2 Held beats and ID order
---------------------------

Beats of one ID return in order, and different IDs may interleave by beat. A beat whose registered check says held cancels every younger beat of its ID that is already in the pipeline, and its burst, together with every later burst of that ID, restarts from the held beat. A held last beat also cancels the beat of a burst that started behind it in the same cycle (section 6.5), whatever that burst's ID. A later line can therefore never be returned ahead of a held one. A burst that is held only because an older burst of its ID is held waits in the hold table too.

6.3 Rechecks
------------

A held burst is checked again only after an event that can change the result of its check. The events are an open or a change of state of its slot, a written line that takes the slot's gap-free prefix past the burst's next line, the end of the last older burst of its ID, and the hold time-out. The scoreboard gives each slot event, and each line written to a FILLING slot together with the slot's new count of written lines, in the cycle after the edge at which it happens. A write that leaves the burst's line unwritten does not wake it, so a held burst takes no issue cycle and no macro read while its slot fills, and a recheck caused by a slot or line event never holds again. A burst whose check holds takes the events of the cycle in which its result arrives, and every later event finds it in the table, so a change that happens while the burst moves into the table is never missed. A burst on a walk that ends with nothing written is released with SLVERR by the change to DONE rather than held for ever. The hold time-out (register HOLD_TIMEOUT) applies only while the slot is FREE. A read of a FILLING slot waits without limit, because a cold walk takes four or five dependent fabric round trips.

6.4 Walk-cache fills
--------------------

The fill-permission flag of a context is set only when the context is allocated to a new command (section 2.3). A walk that was in flight when a sweep started keeps walking but installs nothing, however many invalidates pass during one of its directory reads. Every command accepted after an invalidate therefore sees only entries read from the table after the sweep started.

6.5 Further rules
-----------------

The following rules were settled while the protocol models were written (Oxbow-PLB Protocol Model Check, section 4), and the RTL follows them.

- Until the walk end arrives, the fill pointer counts whole lines, whose unused tails are written as zeros. The walk end then cuts it to the final bytes, so the fill pointer can fall at an edge without a macro write.
- A burst takes its use count from the scoreboard in the cycle after its AR handshake, which is the state that its first check also sees.
- A burst that enters the hold table from its check, or holds again after it resumed, is marked for a recheck only if an event of section 6.3 for its slot and line comes in the cycle in which its hold result arrives, or it has timed out. An unconditional recheck would read the macro and take the issue stage from other bursts while the line is still unwritten.
- When the hold table is full, the held head of the AR queue stays there and is issued again only after an event of section 6.3 for its slot and line or a freed table entry, for the same reason.
- In the cycle after its AR handshake, a burst in the AR register is checked against the scoreboard for a hold alone (its slot FREE, or FILLING with the first line unwritten), because its use count is taken in that cycle. If it would hold, it moves straight into the hold table and never takes the issue stage, provided it has at most eight beats, at least two bursts are in the AR queue (so that the register is not picked in that cycle), no queue burst has its ID, the table has a free entry and no other burst enters the table in that cycle. A longer burst takes its first check in the queue. The two idle cycles of that check are small beside its length, while a long burst woken in the table would run ahead of every queue burst handshaken before it and give its queue place to a later burst (section 13, the ninth change). Its count of older bursts is that of the table entries of its ID, less one that ends in that cycle, and it waits for the events of section 6.3 from the next cycle on. Otherwise it enters the AR queue and takes its first check there.
- In the cycle in which a burst's last beat is at the check, the sequencer may start the burst that follows it. That is the burst behind the AR queue head (the AR register when the queue holds only the head) unless a hold entry of its ID waits, a hold entry whose only older bursts of its ID left are the one at the check and the one whose last beat is being issued, or a queue head whose only blocking entry is the burst at the check. If that last beat holds, the started beat is cancelled whatever its ID, so a burst never passes a held older burst of its ID and the queue head stays the only busy burst of the AR queue. The hold entry that follows is picked one cycle ahead, in the cycle in which the last beat of its older burst is issued, and the lowest entry that is ready or follows wins the pick; a burst that enters the table in that cycle is not seen by it. The cases in which the next burst therefore leaves later are listed in Oxbow-PLB Interface, section 5.4.
- The older-burst count of a hold entry falls when an older burst of its ID ends, also in the cycle in which the entry starts. A queue head that starts behind the burst at the check does not move into the hold table in that cycle.
- A burst that moves into the hold table to wait for ID order in the cycle in which the older burst of its ID ends does not count that burst, and a burst that enters with no older burst left is rechecked at once. Without this the burst waited for ever in the first draft of the cycle model.
- The sequencer keeps a streaming burst until it ends or holds and never leaves it to free a group for the writer.
- The hold time-out counts only while a burst waits in the hold table and its slot is FREE. A head that waits because the table is full does not count. HOLD_TIMEOUTS counts a burst once, in the cycle in which its entry is marked timed out, and an expiry that a resume of the same entry pre-empts is counted when it marks the entry later.

7 Clocks and resets
===================

The block has two clocks, which are asynchronous to each other, as the following table gives for the 1.0 GHz grade. The 875 MHz grade (release 1.3) differs only in its ``clk_core`` period of 1,142.8 ps.

============ ============================ ============================= ============================
Clock        Function mode                Scan shift mode               Uncertainty (setup, hold)
============ ============================ ============================= ============================
``clk_core`` 1.0 GHz (1,000 ps)           100 MHz                       35 ps, 8 ps
``clk_ring`` 125 MHz (8 ns)               100 MHz, still asynchronous   35 ps, 8 ps
============ ============================ ============================= ============================

Clock domains meet only between ``plb_ring_node`` and ``plb_regs`` and in the reset synchronizers. The ring crossing is a toggle request and a toggle acknowledge, each through ``plb_sync``, with the request and response words held stable until the other side has taken them. Each side holds its own toggle and its view of the other side's toggle at zero while its own reset or the other domain's synchronized reset is active, so neither side replays an access or takes a stale acknowledge after a reset of one domain alone. The held words are timed by a bounded delay between the clocks, not by a false path.

Each reset input is asynchronous and is synchronized into each clock domain by ``plb_reset_sync``. Every flip-flop uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_core_n`` is also ARESETn of both AXI4 ports and of the command and status channels. The effect of each reset and its minimum length are given in Oxbow-PLB Interface, section 8.

Every port register is timed against the mean clock arrival at the registers, so the port budgets do not depend on the insertion delay. The sign-off limits give the longest allowed ``clk_core`` period, 1,142.8 ps, and the port budgets as shares of the period, so the budgets tighten with the 1.0 GHz grade's 1,000 ps. The inside figure of a port is what remains for the path between the pin and its port register after the outside delay and the setup uncertainty (1,000 - outside - 35 ps). The targets of the 1.0 GHz grade are given in the following table, with the derivation of each.

================================ ================= ===================================================================
Target                           1.0 GHz grade     Derivation
================================ ================= ===================================================================
``clk_core`` period (func)       1,000 ps          Sign-off goal ``period_ns`` at most 1.000; SS, 0.63 V, 100 C, 5%
                                                   on-chip variation, setup uncertainty 35 ps, hold 8 ps, hold at FF
``clk_ring`` period (func)       8,000 ps          125 MHz as before
Scan shift                       10,000 ps         100 MHz on both clocks as before
``cmd_``, ``sts_`` (40%)         400 ps outside    0.40 x 1,000; inside 1,000 - 400 - 35 = 565 ps (650.7 at 875 MHz)
``tbl_`` (50%)                   500 ps outside    0.50 x 1,000; inside 1,000 - 500 - 35 = 465 ps (536.4)
``lst_`` (45%)                   450 ps outside    0.45 x 1,000; inside 1,000 - 450 - 35 = 515 ps (593.5)
``ring_`` (35% of ``clk_ring``)  2,800 ps outside  0.35 x 8,000; inside 8,000 - 2,800 - 35 = 5,165 ps
``clk_core`` insertion delay     at most 350 ps    At SS, macros included; 35.0% of the period
``clk_core`` skew                aim 40 ps         At SS, over every sink (section 10)
Power                            at most 99.4 mW   TT, sustained workload at 1.0 GHz: 87.0 mW x 1,000 / 875, the
                                                   875 MHz grade's energy per cycle; sign-off goal ``power_mw``
Functional placed cells          at most 86,000    82,000 plus 5% for the faster clock
Spare cells                      1,072             67 modules of 16 (section 14); sign-off goal ``placed_cells``
                                                   at most 87,072, the sum
SLVT                             at most 25%       Of all instances, as before
Static IR drop                   at most 2.5%      Per rail, with the activity of the 1.0 GHz workload
Grid straps                      at most 30%       Of the M6 and M7 tracks (section 11.1)
Outline, pins and layers         as release 1.3    263.088 x 187.920 um, M1 to M7, pin edges, order and positions
Function and checks              as release 1.3    DRC, LVS, equivalence, CDC, coverage, mutants, bench goals
================================ ================= ===================================================================

Every output is driven from a flip-flop through buffers and inverters only. Every input reaches its first flip-flop through buffers and inverters, and at most one gate, which must be that flip-flop's own load-enable mux. The mux drives only the D pin of its flip-flop (through buffers and inverters), one of its data inputs is the same flip-flop's output, and its other inputs are the enable and, where the register has one, the synchronous reset. For every value of the enable and reset inputs the mux passes the port, holds the register or gives a constant, and both passing and holding must occur. In the ASAP7 netlist this gate is an AO22 or AO32 whose select inputs are one enable in both polarities, and an AO32 takes the reset as its third input. The scan mux inside a scan flip-flop is part of the cell and is not counted. A gate of any other kind breaks the rule, including an AND with the reset alone, so the registers of ``cmd_valid`` and ``tbl_rvalid`` have no reset. Each of them is qualified one edge later by the registered ready of its channel, which is reset.

The ports outside the rule are listed in the following table.

============================================== ===================================================================
Ports                                          Reason
============================================== ===================================================================
``lst_rready``, ``sts_ready``, ``tbl_arready`` Drive the hold enable of their channel's output register in the same
                                               cycle, because AXI4 and valid/ready require the payload to stay
                                               stable until it is taken
``clk_core``, ``clk_ring``                     Clocks
``scan_en``, ``scan_in``, ``scan_out``         Scan ports, used only in ``shift``
============================================== ===================================================================

``ring_node_id`` is a strap that is static in operation and is timed as a ring input. It goes straight to its register like the other ring inputs. Two groups of inputs needed a register of their own to meet the rule:

- ``ring_in_valid`` and ``ring_in_data`` are registered as they arrive, and the take and forward decision is made from the registered flit, so a flit leaves two ``clk_ring`` cycles after it arrives (Oxbow-PLB Interface, section 6.2). The input registers have no reset. A register of the ring reset beside them drops a flit that arrived in reset.
- ``lst_arvalid`` and the AR payload are registered in every cycle in which ``lst_arready`` is high, and the inbound forms the handshake one edge later from the registered ``lst_arvalid`` and a registered copy of ``lst_arready``. The request enters the AR queue in the same cycle as before, so the read pipeline of section 5.2 is unchanged. ``lst_arready`` keeps one AR queue entry free for the handshake that it cannot yet see.

The rule is checked on the synthesized netlist and on the final DEF (``make check-port-registers`` and ``make check-port-registers-layout``). The check takes each gate's function from the Liberty library and tries every value of the gate's enable and reset inputs.

8 Modes and scan
================

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. All flip-flops are scan flip-flops, stitched by location after global placement into 16 chains on ``clk_core`` and one chain on ``clk_ring``. Once the clock tree is built the chains are stitched again, leaf by leaf, so that consecutive flip-flops share a clock leaf wherever the chain length allows. This keeps the hold repair of the shift paths to a few hundred buffers (Oxbow-PLB Scan Chains by Clock Leaf). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and index 16 is the ring chain. The chains of the two clocks are never mixed, so no lock-up latch is needed. The 16 core chains are balanced within 10% of each other. The ring chain is left out of the balance, because it holds far fewer flip-flops than a core chain (177 against 1,490 or 1,491 in route_third). No chain ends on the first stage of a synchronizer. ASAP7's scan flip-flop has only an inverted output, so the chains invert between stages.

Every clock gate is an ICG whose test enable is ``scan_en``. Where the gated bank has a reset, the functional enable includes the synchronized reset, so the bank still receives clock edges during reset. The RTL reserves the scan ports and ties ``scan_out`` low, and the chains are added in the layout.

9 Floorplan
===========

9.1 Core and outline
--------------------

The core is sized for 52% starting utilization, which is the synthesized cell area plus the macro area over the core area, and it is a rectangle 1.4 times as wide as it is high. The core area A, width W and height H follow from the cell area C and the macro area M.

  A = (C + M) / 0.52, W = sqrt(1.4 x A), H = W / 1.4

The macro area is 8 x 16.72 x 84.0 + 2 x 16.72 x 21.6 = 11,958 um². The cell area was first estimated at 9,300 um², which gives A = 21,258 / 0.52 = 40,880 um², W = 239.2 um and H = 170.9 um. The first synthesis replaced the estimate of C, and the layout scripts compute the outline from the synthesized area, with the width and height snapped to whole sites (0.054 um) and rows (0.27 um). The die adds a margin of 2.16 um on every side, a whole number of sites, rows and M4 and M5 tracks. The outline that stands at RTL freeze is given in section 13.

9.2 Macro placement
-------------------

The list memory forms one row along the south edge, as four pairs by lane. In pair k, the lane-k macro of group 0 (mirrored, pins east) and the lane-k macro of group 1 (pins west) face a shared channel of about 12 um. The channel holds that lane's write-data register, hold buffers and read mux, so the write data fans out to both groups inside one channel and only 128 bits leave each channel for the east edge. The row starts near the east edge and runs west. Macros are placed only in R0 and MY, so their M4 pins stay on the routing grid.

A pair is 2 x 16.72 + 12.1 = 45.5 um wide and the pairs stand 1.7 um apart, so the row of four pairs is 187.3 um wide, 78% of the estimated core width of 239.2 um. The row starts 15.1 um short of the east edge when the core leaves that much room west of it, and flush with the edge otherwise. The two walk-cache macros are stacked 4.3 um apart in the south-west corner, flush with the west and south core edges and with their pins toward the walker. The stack is 16.7 um wide and 47.5 um high, so 35.2 um of the south edge remain beside the macros for that strip and the gap between the stack and the row. The row is 84.0 um high, 49% of the estimated core height, which leaves a band of about 86.9 um above it for the logic. Every macro lies on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).

The leaf and formatter stages lie in the band above the list row, under the ``tbl_`` pins. The walker contexts and the intake lie in the west of that band, the inbound slave and the scoreboard in its east beside the ``lst_`` pins, and the ring node in the south-west beside the ``ring_`` pins. The pin edges are listed in Oxbow-PLB Interface, section 2.

10 Clock tree
=============

``clk_core`` enters at the middle of the north edge. A designed trunk on M6 and M7 runs from the pin to the root of the tree, at a width of 0.16 um (five times the minimum width, because the kit forbids even multiples of the minimum on M6 and M7) with double spacing. Below the trunk a tree is built to an insertion delay of at most 350 ps at every sink, macro clock pins included. The bound is 35.0% of the 1,000 ps period of the 1.0 GHz grade (30.6% of the 875 MHz grade's) and matches the command processor and fabric port beside the block. The macro clock pins are hung on the register tree after it is built, so the macros are not clocked early on a separate tree. Each takes its own buffer, on the tree net and in the size that clock it 12 ps ahead of the registers' mean arrival, because the SRAM write inputs need about 50 ps of hold and the read data leaves long after the edge. A macro that no tree net within 60 um clocks late enough, so that it would still arrive more than 6 ps ahead of that aim, gets up to two more buffers of the tree's sizes in series on its branch, found by a query of the arrivals and sized with its own buffer. The tree is built with a skew bound of 20 ps, and the tree cells that drive register and macro clock pins are then sized to hold their sinks within a 24 ps window around that mean, once after the tree and once more in the ECO with the extracted wires. The root stands at the median of the ``clk_core`` sink clock pins, registers and SRAMs, found by a query after the tree is built: half of the sinks lie on either side of it in x and in y, so the root has the shortest total way to its sinks and its place does not move with the tree builder's own rule.

The channels of the list row hold each lane's write-data drivers and read register in an exclusive fence (section 9.2), which no tree buffer may enter. Each channel therefore keeps one row outside its fence in each eighth of its height, eight rows of 10 um, under a hard blockage that is lifted just before the tree is built, so the leaf buffers of the channel's 128 registers stand inside the channel. Without these rows the leaf buffers were legalized outside the list row, up to 75 um from their registers (Oxbow-PLB 1.0 GHz Grade Trial, section 4).

``clk_ring`` clocks only the ring node and needs a small tree of its own.

11 Power grid
=============

11.1 Straps
-----------

The grid has M1 and M2 rails, M5 vertical straps over the rows and over the macros (which take their M4 pins), and M6 horizontal and M7 vertical straps in VDD and VSS pairs. No shape lies above M7. The straps take at most 30% of the M6 and M7 tracks, which leaves the rest for both 512-bit buses and the clock trunk. On M6 and M7 the track pitch is 0.064 um and wide metal keeps 0.072 um of spacing. A strap pair of width w and inner spacing s therefore blocks every track whose centre lies within 2w + s + 2 x 0.072 + 0.032 um, the last term being the width of a track wire.

The share of each layer follows from that span and the pair pitch, as the following table shows. The kit allows only certain widths on these layers (0.160, 0.288, 0.416 and 0.544 um on M6, for example). The M6 strap is the widest that keeps its layer under the cap. The DRC deck limits M7 wires to 0.640 um, so the M7 strap stays at 0.544 um and its pitch is closed to 4.736 um.

===== ============ ============= ============ ============= ===============
Layer Strap (um)   Spacing (um)  Pitch (um)   Blocked (um)  Share
===== ============ ============= ============ ============= ===============
M6    0.416        0.096         3.712        1.104         29.7%
M7    0.544        0.128         4.736        1.392         29.4%
===== ============ ============= ============ ============= ===============

The M5 straps are 0.504 um wide at a pair pitch of 5.4 um and take about 21% of the M5 tracks. They carry the current of each macro from its M4 rails up to M6, and under a bump footprint of the other rail they are that rail's only vertical path, so their width counts most at the walk-cache macros (Oxbow-PLB Grid and Bump Trials, section 2).

11.2 Bumps
----------

The package places flip-chip bumps on a 50 um grid, VDD and VSS alternating in a checkerboard, each over a 16 um footprint. The block draws no pad. Under each footprint only the rail of that bump has M7 straps, and the M7 straps of the other rail are cut there and carried across on M6, so a footprint never meets both rails. The core's offset to the bump grid is fixed with the floorplan and chosen so that each rail has a bump near both ends of the list row and near each of the two walk-cache macros, taken one by one, since a bump of one rail over the corner macro leaves the other rail's bumps 44 to 48 um away. The offset is (8.5, 3.5) um from the die origin (route_third), and no key point lies farther than 40.7 um from a bump of each rail.

11.3 IR drop
------------

The static drop on each rail is limited to 2.5% of the supply. At the slow corner (0.63 V) that is 15.75 mV. Sign-off computes the drop at the typical corner, whose library rail is 0.70 V, so the limit there is 17.5 mV. The analysis feeds each rail at its own M7 strap segments under its own footprints and takes 4 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, which is 35 mW for the ten macros. The power of the logic comes from the sustained workload run.

12 Implementation
=================

A set-up step copies the ASAP7 platform and removes M8, M9, V7 and V8 from its technology LEF, routing-layer and track settings, extraction rules and layer map. Every run, sign-off included, uses that copy, and routing stops at M7. The tools that run each step are listed in tools/.

The paths expected to bind at the slow corner are the leaf-to-formatter alignment with its per-context mux, the walk-cache tag compare after the macro output, the scoreboard check and the lane read mux. Only the leaf and formatter stages may be split in the RTL, and that is done before the layout is tuned if they are more than 5% short after placement. No stage has been split. After global placement of place_third the only failing ends were four bits of the inbound output register, reached from the FIFO read select (-94.1 ps), and one repair pass after legalization closed them on a trial copy (+124.4 ps).

13 RTL freeze
=============

The RTL is frozen at commit df81189. From that commit on, a change to the RTL needs a reason from a run report, a review or a failing test, and the change names that reason. The testbench, the constraints and the layout scripts are not frozen.

At that commit all twelve runs of the top-level testbench pass in both simulators and under the bench check of sign-off. The figures of the runs are given in the following table against their goals.

============================== ============== ====================
Figure                         Goal           At df81189
============================== ============== ====================
``leaf_beats_per_kcycle``      at least 900   967
``read_beats_per_kcycle``      at least 900   967
``sgl_leaf_beats_per_kcycle``  at least 450   516
``read_first_data_cycles``     at most 5      5 in every run
============================== ============== ====================

The outline of the first routed layout is kept as the target from the freeze on, so its die area is fixed. The flow gives the outline script the core of the freeze, and a later netlist changes only its starting utilization. The die x margin is 1.4 times the y margin, so the die keeps the 1.4:1 aspect of the core. The figures of route_sixth, the layout of release 1.0 (run signoff_sixth), and of route_ninth, the layout of the clock-gated netlist (run signoff_ninth), are given in the following table.

============================== =============================== ===============================
Figure                         route_sixth (commit 9c4dc57)    route_ninth (commit 2f7fc58)
============================== =============================== ===============================
Core                           257.040 x 183.600 um            257.040 x 183.600 um
Die                            263.088 x 187.920 um            263.088 x 187.920 um
Die area                       49,439 um²                      49,439 um²
Starting utilization           51.97% (52.00% at route_second) 49.70%
Bump grid offset               (8.5, 3.5) um from the die      (8.5, 3.5) um from the die
                               origin                          origin
============================== =============================== ===============================

Eight RTL changes were made after the freeze, each for a reason that a report, a fault report or a failing test gave. The first four are these. The sign-off rtl check stopped on memory cells that it could not map, so the walker's context banks and R buffer and the intake's slot records and status FIFO are declared as packed arrays (commit da3c06e). The logic is unchanged, and all twelve bench runs pass on it. The port register check found ``cmd_valid`` and ``tbl_rvalid`` on the reset AND of their registers, so those registers have no reset (commit 5ad3055). All twelve bench runs pass in both simulators, and the figures of the table above are unchanged.

A third change followed from the same check, which found 50 of 745 inputs on logic ahead of their first flip-flop. ``ring_in_valid`` and ``ring_in_data`` reached the take and forward logic, and ``lst_arvalid`` reached the AND with ``lst_arready`` that loaded the AR register and counted the AR queue. Both now go straight to registers (section 7, commits a276354 and 08eb97f). This changes the ring specification, because a flit now leaves the node two ``clk_ring`` cycles after it arrives instead of one. The AR handshake is formed one edge after it occurs at the port, and a burst enters the AR queue in the same cycle as before. The read-path unit bench now drives its inputs at the falling edge, because its AR driver raced with the inbound registers under Verilator once ``lst_arready`` loaded the AR register (commit 894e93e). All twelve bench runs pass in both simulators, and the port register check passes on the synthesized netlist. Synthesis meets the clock under its layout estimate with 20 ps to spare, against 15 ps before the change (Oxbow-PLB Synthesis of the Port Register Fix, section 2). The figures of this change are given in the following table.

============================== ============== ====================
Figure                         Goal           After the change
============================== ============== ====================
``leaf_beats_per_kcycle``      at least 900   968
``read_beats_per_kcycle``      at least 900   969
``sgl_leaf_beats_per_kcycle``  at least 450   517
``read_first_data_cycles``     at most 5      5 in every run
============================== ============== ====================

A fourth change holds the register banks that load only on an enable behind clock gates in place of their hold multiplexers, in the inbound unit, the list memory, the scoreboard, the walk cache, the register file and the ring node. Its reason is the power table of the run record Oxbow-PLB Power and Area Recovery (section 1). Each gate is a ``plb_clock_gate`` with ``scan_en`` at its test enable, as in the formatter, walker, leaf and intake. Its enable is the load condition of the bank, with the synchronized reset added where the bank has a reset. A bank without a reset therefore loads in exactly the cycles in which it loaded before, and the output register keeps its value through a reset. The scoreboard, walk cache, register file and ring node have a ``scan_en`` port for their gates. Banks that are written under more than one gated clock are declared as packed arrays, so that sign-off reads them as registers and not as memory cells, as with the walker and intake banks above. Register names and polarity are kept (commits 14a6bb5, 096fd7c and 4a0459b).

The gated groups are given in the following table. Bits are counted in the synthesized netlist, which drops register bits that nothing reads. The load share is the share of cycles in which the enable is high during the workload run of the testbench, counted on ``clk_ring`` for the ring node and on ``clk_core`` for the rest.

============ =============================================== ========= ================================================ ==============
Unit         Register group                                  Bits      Enable                                           Load share
============ =============================================== ========= ================================================ ==============
Inbound      ``fifo_beat[i]``, ``fifo_data[i]``, 5 entries   5 x 523   ``fifo_push && fifo_write == i``                 0
Inbound      ``lst_rid``, ``lst_rresp``, ``lst_rdata``       522       ``out_load && (fifo_count != 0 || p3_valid)``    94.8%
Inbound      ``entry[e]`` key fields, 16 entries             16 x 21   ``alloc_here``                                   0
Inbound      ``entry[e].line``, ``entry[e].left``            16 x 17   ``alloc_here || rehold_here``                    0
Inbound      ``head_line``, ``head_left``                    17        ``hold_now && !p1_from_entry``                   0
List memory  ``queue_slot``, ``queue_line``, ``queue_data``  6 x 520   ``load[e] || shift[e]``, entries 0 to 2          50 to 60%
List memory  The same, entry 3 of each group                 2 x 520   ``load[e]``                                      0.2%
Scoreboard   ``state[s]``, ``fill[s]``, 16 slots             16 x 14   ``rst || open || state[s] == SLOT_FILLING``      47 to 49%
Scoreboard   ``final_known[s]``, ``final_bytes[s]``,         16 x 21   ``rst || open || end_here``                      0.4%
             ``use_count[s]``
Walk cache   ``read_index``, ``read_tag``, ``read_ctx``,     79        ``lookup_take``                                  8.9%
             ``read_level``
Walk cache   ``write_index``, ``write_tag``, ``write_entry`` 135       ``fill_take``                                    3.1%
Walk cache   ``compare_tag``, ``compare_ctx``,               72        ``read_valid``                                   8.9%
             ``compare_level``
Walk cache   ``result_ctx``, ``result_level``,               48        ``compare_valid``                                8.9%
             ``result_entry``
Registers    ``request``                                     23        ``rst || capture``                               below 0.1%
Registers    ``rsp_word``                                    34        ``rst || access_valid``                          below 0.1%
Registers    ``hold_timeout``                                16        ``rst || write_hold_timeout``                    0
Registers    ``last_error_log``                              32        ``rst || count_error || write_last_error``       0
Registers    ``counter[i]``, i = 0, 1, 4, 5                  4 x 32    ``rst || counter_load[i]``                       3.0% for i = 0
Ring node    ``req_word``                                    23        ``rst || start``                                 0.1%
Ring node    ``waiting_response``                            40        ``rst || complete``                              0.1%
============ =============================================== ========= ================================================ ==============

The key fields of a hold entry are ``id``, ``slot``, ``use_count`` and ``bad``. In the list memory, ``shift[e]`` is ``pop[g] && !load[e]``, and entry 3 never shifts. The other banks that load on an enable stay on the free clock, for the reasons that the following table gives.

============ ======================================== ======================================================================================================================
Unit         Registers                                Reason
============ ======================================== ======================================================================================================================
Inbound      ``queue[i]``                             The enable follows ``queue_pop``, which is on the latest path of the block in synthesis
Inbound      ``ar_q``, ``ar_size_q``, ``ar_burst_q``, ``lst_arready`` is high in 99.9% of cycles
             ``ar_valid_in``
Inbound      ``cur``, ``p1`` and their flags,         ``sel_valid`` is high in 94.8% of cycles
             ``rd_group``, ``rd_addr``
Inbound      ``p2``, ``p3``                           They load in 94.8% of cycles
List memory  ``rd_data``                              ``read_valid_q`` is high in 94.8% of cycles
Scoreboard   ``even_lines[s]``, ``odd_lines[s]``      Each has an enable of its own for 5 bits
Registers    ``counter[2]``, ``counter[3]``           The leaf and read beat counters count in 86% and 95% of cycles
============ ======================================== ======================================================================================================================

Synthesis gives the figures of the following table against release 1.0.

================================ ============== ====================
Figure                           Release 1.0    After the change
================================ ============== ====================
Cells                            79,085         68,710
Registers                        24,030         24,030
Registers behind a clock gate    11,133         20,245
ICGx1 cells                      117            210
AO32 cells                       10,650         7,467
Slack under the layout estimate  20 ps          35 ps
================================ ============== ====================

The list memory keeps 3,121 AO32 cells, which now select between a new line and the next queue entry. Every new gate enable meets the clock in synthesis with at least 85 ps to spare, the least being the enable of a register file counter. Sign-off's rtl check proves the final netlist of release 1.0 equal to the changed RTL, register by register from matching start states, so the block's behaviour at its ports is unchanged. All twelve bench runs pass in both simulators with the figures given for the third change, and the read-path, ring and walker unit benches pass. Every line and branch is covered, and 29 of 30 and 18 of 20 mutants are caught. The two control mutants that survive change the reset of the scoreboard's use counts behind their gate. A use count is only ever compared with copies of itself taken at allocation, so its start value is not seen at the ports, and the locked testbench cannot catch them. In release 2.1 a proof search found that the second of them (mutant 109 of sign-off's control draw) holds bit 0 of every value that slot 13's count loads, not only its reset value, so that count repeats after 128 opens, and the reuse run of the testbench now catches it. The first (mutant 98, the count of slot 10 not cleared by reset) still survives (Oxbow-PLB Proofs of the Use-Count Mutants, section 7). The layout results of the change are given in Oxbow-PLB Power and Area Recovery.

A fifth change ends the walk at a directory entry with bit 7 set (section 2.2). Its reason is a fault in the function of release 1.2, which followed such an entry as a pointer to a next-level table. A driver that maps a buffer with 2 MB or 1 GB pages then got a list of frames that the buffer does not own, read as page-table entries out of the data page, and no status told it so. The change is shipped as a fix in the metal and via layers of the release 1.2 layout, built from its spare cells (section 14), so the RTL is written in the form that such a fix can build. The fault condition of the directory beat gains one term, ``dir_fault = dir_error | ~dir_entry[0] | dir_entry[7]``, which is combinational logic after the existing ``dir_entry`` register. ``dir_entry[7]`` is kept by synthesis, because it feeds the walk-cache write data. No register is added or removed, and every register keeps its next-state function except through the fault condition, so the fixed layout and a synthesis of the new RTL have the same registers and can be compared register by register. Every consumer of the fault condition (the stop code and level, the state step, the frame and level update and the walk-cache fill) takes the new term at once, because they all read the one signal.

The 1.0 GHz grade needed no change to the RTL. At 1,000 ps the netlist of this RTL reached global routing with every path class at least 39 ps inside the period and at most 33 logic cells deep (Oxbow-PLB 1.0 GHz Grade Trial, section 3), so the leaf and formatter stages were not split and the pipeline is that of release 1.3. The grade was closed in the floorplan and the clock tree.

A sixth change, in release 2.1, resets the register file's response word to CORE_RESET with zero data, where it was reset to zero (status OK). Its reason is a failing test. The reset_core run of the testbench, once it stepped the core reset across a ring access in steps of 0.9 core periods and checked the read data, found a BLOCK_ID read answered OK with zero data whenever ``rst_core_n`` fell between 16.2 and 28.8 ns after the request flit, at every ring phase tried (Oxbow-PLB Bench Clock Phases and Large Pages, section 4). The core's reset takes effect two or three ``clk_core`` edges after the pin falls and clears the acknowledge toggle, while the ring node sees the core reset only two or three ``clk_ring`` edges after the pin. A toggle that drops from one to zero in that window, or an acknowledge given just before the reset, ends the outstanding access with the word that the reset left. With the word reset to CORE_RESET such an access is answered CORE_RESET with zero data, as Oxbow-PLB Interface, section 6.2, requires of an access across a core reset. The toggles, the synchronizers and the ring node are unchanged, and no register is added or removed. All twelve bench runs pass on the changed RTL, the reset_core run included.

A seventh change, in release 2.2, makes the read check exact at any number of opens. Its reason is a failing test. The reuse run of the testbench, with ``+held_read_opens``, holds one-beat reads of ten slots behind a stopped inbound port while their slots open 255, 256, 257 and 512 times, and on the RTL of release 2.1 the six reads held across 256 and 512 opens were answered OKAY with a line of the newest list (Oxbow-PLB Release 2.2, section 2). The use count of a slot is eight bits wide, so after 256 opens it equals the copy that a waiting read carries, and Oxbow-PLB Interface, section 5.3, forbids such an answer whatever the number of opens.

Three ways to meet the rule were weighed. A wider count only moves the wrap, so it does not meet the rule. A flag on every read record that any open of its slot sets would meet it, but the counts would then never decide an outcome, so the 8-bit count of each slot and its copies in 27 read records (344 register bits) would stay in the layout as dead weight or be removed from the routed database. The change keeps the count and adds one flag to each read record, which an open that takes its slot's count from 255 back to 0 sets. A read whose count is equal and whose flag is clear has seen no open, because fewer than 256 opens since its copy was taken always leave the count unequal, and 256 or more pass through the wrap. The check answers ERROR when the counts differ or the flag is set.

The scoreboard gives the wrap as ``wrap_valid`` (an open of a slot whose count is 255) and ``wrap_slot``. The flags stand beside the records, not in the ``burst_t`` fields, so that every existing register keeps its name and bit position. Each record takes its flag where it takes its count and carries it where the record moves, so a wrap in the cycle in which a count is taken is kept too. The registers that the change adds are given in the following table.

============ =============================== ====== ==================================================================
Unit         Register                        Bits   Loads
============ =============================== ====== ==================================================================
Inbound      ``queue_wrapped[i]``            8      With ``queue[i]`` on a push or a shift, else keeps and collects
Inbound      ``entry_wrapped[e]``            16     From ``p1`` or the head on allocation, else keeps and collects
Inbound      ``cand_wrapped``                1      From the picked hold entry in every cycle
Inbound      ``cur_wrapped``, ``p1_wrapped`` 2      From the selected record when ``sel_valid``, else keeps and collects
============ =============================== ====== ==================================================================

Every flag is a plain flip-flop of the free ``clk_core`` with no reset, because it is read only with a valid record, and the record loads it. The check gains one term. ``chk_wrapped`` is selected from ``cur_wrapped``, ``cand_wrapped`` or the head's flag by the same registered selects as ``chk_use``, and is ORed with the 8-bit comparison that it stands beside, so the check still completes in the cycle of the selection. No register is removed, and every existing register keeps its next-state function except ``chk_result``.

Release 2.2 shipped the change as a functional ECO on the routed database of release 2.1 (section 14 and Oxbow-PLB Release 2.2), with the change as a patch in eco/ that its build applied to a copy of release 2.1's RTL. From release 2.3 on the change is part of rtl/, and the layout is a new run. A synthesis of that RTL has 27 more registers and 488 more cells than that of release 2.1 (69,824 against 69,336), which is the cost of the change in a fresh build. On the routed database of release 2.1 the ECO stage of release 2.2 added 319 patch gates, 21 spare cells in place of others, the 27 flags as scan flip-flops and 161 repair cells, removed the 13 gates of the old check, and moved no cell (Oxbow-PLB Functional ECO eco_func_first). The wrap flag also covers the one surviving use-count mutant that release 2.1's bench catches (mutant 109, whose count repeats after 128 opens, but only across an open from 255), so the bench from release 2.2 on does not catch it, and a proof shows it changes no output of the scoreboard and inbound pair in functional mode (Oxbow-PLB Design Review, V6).

An eighth change, in release 2.3, mends three faults that release 2.2 showed at its ports (Oxbow-PLB Design Review, V11 to V13). Each reason is a failing test of the testbench, and the runs are recorded in Oxbow-PLB Counters and Short Bursts.

- LEAF_BEATS counted the leaf beats handed to the entry checks, so the beats that the walker's R head takes and discards after a walk has ended were left out. A 256-page walk that faults on its first leaf entry gave 6 where the fabric handed over 32. The pulse now comes from the R head, on every leaf beat that it takes.
- HOLD_TIMEOUTS counted every expiring hold entry, but the entry is marked timed out only when no allocation, resume, rehold or free of it falls in the same cycle. A resume in the cycle of the expiry left the entry unmarked, so the burst was held again and counted a second time. The pulse now counts only an expiry that marks its entry.
- A burst left the AR queue only when its last beat had passed the check, so one idle cycle followed every burst from the queue, and one-beat bursts gave 500 read beats per 1,000 cycles. Held bursts of one ID lost two cycles between them, and a head blocked by a held burst of its ID one. The sequencer now starts the following burst in the cycle in which the last beat is at the check, and cancels it if that beat holds (section 6.5). The sources are selected from registers only, so the check result only gates the valid, as the cancellation of section 6.2 did, and the check still completes in one cycle. The older-burst count of a hold entry is updated apart from the entry's other branches, because a resume in the cycle in which the older burst ends would otherwise drop the decrement and leave the entry waiting for ever.

A synthesis of the changed RTL has 70,214 cells and 24,062 registers, against 69,824 and 24,057, and meets the clock under its layout estimate with 37 ps to spare. No outcome of Oxbow-PLB Interface, sections 5 and 9, changes, and the first read data still leaves five edges after the AR handshake. The figures of the testbench are given in the following table.

=================================== ============== =========== ===========
Figure                              Goal           Release 2.2 Release 2.3
=================================== ============== =========== ===========
``short_read_beats_per_kcycle``     at least 900   500         1000
``leaf_beats_per_kcycle``           at least 900   968         968
``read_beats_per_kcycle``           at least 900   968         967
``sgl_leaf_beats_per_kcycle``       at least 450   516         514
``read_first_data_cycles``          at most 5      5           5
=================================== ============== =========== ===========

A ninth change, in release 2.4, mends a fault that release 2.3 showed at its ports (Oxbow-PLB Design Review, V14). Its reason is a failing test. The workload run's early-read phase, in which drives read the lists that the walker is writing beside reads of finished lists, gave 836 leaf and 665 read beats per 1,000 cycles at worst on release 2.3, against 900 each (Oxbow-PLB Early Reads of Lists Being Written). A hold entry was marked for a recheck on every move of its slot's fill pointer, so while the walker wrote that slot the held burst was issued, held and cancelled again and again, taking the issue stage and a macro read each time. Every burst that held at its first check was also rechecked once on entering the table, which held again.

The scoreboard now gives ``slot_event`` (an open or a change of state of a slot) and two line events a cycle (``line_event_valid``, ``line_event_slot0`` and ``line_event_slot1``, with the slot's new count of written lines read from its fill pointer), in place of ``slot_changed``. A held burst is woken only by the events of section 6.3. A second check port, ``pre_slot``, ``pre_line`` and ``pre_hold``, gives the hold test alone for the burst in the AR register, which enters the hold table directly when its first line would hold (section 6.5). The direct entry is limited to bursts of at most eight beats. With every list read early in one 32-beat burst, moving such bursts ahead of the queue gave 896 leaf beats per 1,000 cycles, because every queue place that a woken long burst gave up was taken by a read of a finished list, and slots waited longer for their early reads to end. With the limit the same case gives 958, and without a direct entry at all the case of four 8-beat early bursts of every other list gave 896 to 901 read beats over three seeds.

The change adds ten registers (``line_event_valid`` and the two written-slot registers of the scoreboard) and removes none, and every other register keeps its name. A synthesis of the changed RTL has 70,891 cells and 24,072 registers, against 70,214 and 24,062, and meets the clock under its layout estimate with 24 ps to spare. No outcome of Oxbow-PLB Interface, sections 5 and 9, changes, and the first read data still leaves five edges after the AR handshake. The figures of the testbench are given in the following table.

=================================== ============== =========== ===========
Figure                              Goal           Release 2.3 Release 2.4
=================================== ============== =========== ===========
``early_leaf_beats_per_kcycle``     at least 900   836         958
``early_read_beats_per_kcycle``     at least 900   665         999
``short_read_beats_per_kcycle``     at least 900   1000        1000
``leaf_beats_per_kcycle``           at least 900   968         968
``read_beats_per_kcycle``           at least 900   967         967
``sgl_leaf_beats_per_kcycle``       at least 450   514         514
``read_first_data_cycles``          at most 5      5           5
=================================== ============== =========== ===========

14 Spare cells
==============

14.1 Spare module
-----------------

The layout carries spare cells, so that a fault found after tape-out can be mended in the metal and via layers alone. They are grouped in identical modules of 16 cells each, abutted in one row, with their own tie-high and tie-low cells. The cells of a module are given in the following table. Every cell is LVT, the flavour of 96% of the block's cells, so a spare has the speed of the logic that it would stand in for. A change of flavour moves the implant layers, and is therefore not open to a metal ECO. The drive strengths are the smallest that the flow's cell set allows (it bars the xp and x1p sizes), except for the larger of the two buffers, which can drive a long net.

========= ======================= ===== ========================================== ===================
Cell      Kit cell                Count Use in a fix                               Inputs held at
========= ======================= ===== ========================================== ===================
``inv``   ``INVx2_ASAP7_75t_L``   2     Inversion, polarity fix                    Low
``buf``   ``BUFx2_ASAP7_75t_L``   1     Delay, isolation                           Low
``buf``   ``BUFx4_ASAP7_75t_L``   1     Drive of a long or loaded net              Low
``nand``  ``NAND2x1_ASAP7_75t_L`` 2     Two-input AND terms, gating                High
``nor``   ``NOR2x1_ASAP7_75t_L``  2     Two-input OR terms                         Low
``aoi``   ``AOI22x1_ASAP7_75t_L`` 1     AND-OR with inversion, a 2:1 mux           Low
``oai``   ``OAI22x1_ASAP7_75t_L`` 1     OR-AND with inversion                      Low
``xor``   ``XOR2x1_ASAP7_75t_L``  1     Comparison, parity, conditional inversion  Low
``xnor``  ``XNOR2x1_ASAP7_75t_L`` 1     Equality                                   Low
``flop``  ``SDFHx1_ASAP7_75t_L``  1     A state bit (the block's scan flip-flop)   Low, clock included
``gate``  ``ICGx1_ASAP7_75t_L``   1     A new gated clock (the block's clock gate) Low, clock included
``tiehi`` ``TIEHIx1_ASAP7_75t_L`` 1     Constant 1 for the module                  None
``tielo`` ``TIELOx1_ASAP7_75t_L`` 1     Constant 0 for the module                  None
========= ======================= ===== ========================================== ===================

A module is 7.398 um wide. Its cells, their order and their held inputs are listed in flow/spare_module.tsv, which the layout script and the spare-cell check both read.

14.2 Count and places
---------------------

The modules stand on a square grid of 30 um pitch over the standard-cell area, so no point of that area lies farther than 30 um (Manhattan) from a module centre. Where the walker, leaf, formatter, scoreboard and inbound units hold at least 200 registers in the 30 x 30 um square around a grid cell's centre (in route_ninth, the layout of release 1.1), a module also stands at that centre, which halves the distance there. No module stands in the list-memory row, whose channels between macros, strip east of the row and gaps between pairs hold the lanes' write data, read muxes and hold buffers and are already the most crowded part of the routing, nor within a macro halo. A centre is moved to the nearest row and site within 6 um where the module clears taps, macros and keep-outs, and where no 5 um bin within 5 um of the module has more than 70% of its M2, M3, M4 or M5 tracks used in route_ninth. A centre with no such place is dropped.

The plan has 67 modules, 27 of them at the centres of the dense area, and 1,072 spare cells, 1.3% of the 81,764 placed instances of release 1.1. Their places are given in the following table, which flow/spare_plan.py generates (``make spare-plan``) together with flow/spare_plan.tsv. The region is the unit with most registers within 15 um of the module, and the track use is the highest share of used tracks of any layer from M2 to M5 in the bins around it.

.. include:: spare_plan.inc

Registers of the list memory and the inbound unit that lie in the channels of the list row are the farthest from a module. The distances on the release layout are given in Oxbow-PLB Spare Cells and Clock Skew. The 1.0 GHz grade keeps the floorplan, rows and taps of release 1.3, so the plan's grid is unchanged, and its dense-area centres stay those drawn from the registers of release 1.1. The base of release 2.0 carries the same plan, and the spare-cell check gives each unit's farthest register from a module on it (Oxbow-PLB Release 2.0).

14.3 State of the spare cells
-----------------------------

Every input of a spare cell is held by a tie cell of its own module: the NAND inputs by the tie-high cell, so that a NAND becomes an inverter when one tie is lifted, and every other input by the tie-low cell, so that a NOR, XOR or buffer becomes an inverter or a buffer the same way. An ECO lifts one input at a time off its tie net, and no input ever floats. Every output is left open.

The spare flip-flop has its clock, data, scan input and scan enable on the tie-low net, and is in no scan chain. The clock gate has its clock, enable and test enable there too. The choices and their costs are given in the following table.

============================ ============================================ ==========================================================
Choice                       Taken because                                Cost
============================ ============================================ ==========================================================
Flip-flop clock tied low     On ``clk_core``, the spare flip-flops took   A fix that uses the flip-flop also moves its clock pin to
                             the tree from 7 to 9 levels and its latency  a nearby leaf net of the tree, which adds one sink to that
                             40 ps later, for cells that clock nothing    leaf and must be timed again
Flip-flop in no scan chain   A chain stage would have to be cut out of    A used spare flip-flop is not scanned unless the fix also
                             the chain by every fix that uses it          stitches it into a chain
Clock gate clock tied low    The gate's clock pin would add a sink to     The same as for the flip-flop
                             the tree, as the flip-flop's would
============================ ============================================ ==========================================================

14.4 Keeping the spares through the flow
----------------------------------------

Every spare instance is named ``spare_<module>_<cell>`` (``spare_07_nand_0``), and the tie nets ``spare_<module>_hi`` and ``spare_<module>_lo``. The prefix ``spare_`` is the name that an ECO and the except list of the sign-off frozen check use. The modules are inserted by flow/spares.tcl right after the taps, before any standard cell is placed, so the placer, the tree and the legalizer work around them. They are FIXED, and every spare cell and tie net is marked do-not-touch, because the placer removes buffers whose outputs are open and repair would size them otherwise. The scan stitching leaves the spare flip-flops out. The spare cells are not in the synthesized netlist. Sign-off's equiv and rtl checks compare the final netlist with it and with the RTL register by register, and a spare flip-flop, whose outputs are open, drives nothing that they compare, so neither check needs an entry for the spares. Oxbow-PLB Spare Cells and Clock Skew gives the run that shows it.

14.5 Routing room
-----------------

A module was placed only where routing left room in route_ninth (section 14.2). The project's spare-cell check measures it again on the routed layout of each run: in a 10 x 10 um window centred on each module, at least 25% of the tracks of each of M2 to M5 must be free. The check also holds every module to its plan (within 3 um), every spare cell to its place and size in the floorplan, every input on its tie net and every output open, and reports the largest distance from each unit's registers to a module.

14.6 Fixes made with spare cells
--------------------------------

Each fix made in the metal and via layers of a release is listed in the following table with the spare cells that it uses. The fix stage of that release connects exactly these cells, and the spare-cell check holds every other spare cell tied and open. Releases 2.0 and 2.3 are new layouts with every change synthesized in, so they use no spare cell, and the first fix below lies only in release 1.3.

======= ================================== ==================== ====== ==================================================================
Release Fix                                Spare cell           Module Connections
======= ================================== ==================== ====== ==================================================================
1.3     Large-page directory entries fault ``spare_54_nand_0``  54     A from ``dir_entry[0]``, B from ``~dir_entry[7]`` (the register's
        (section 13, fifth change)                                     QN), Y to the fault gate's input that took ``~dir_entry[0]``
======= ================================== ==================== ====== ==================================================================

The NAND of ``dir_entry[0]`` and ``~dir_entry[7]`` is ``~dir_entry[0] | dir_entry[7]``, the fault condition's new term together with the old one. Module 54 is the module whose NAND2 has the least sum of distances to the three cells that it joins (8.7 um to the inverter of ``dir_entry[0]``, 8.1 um to ``dir_entry[7]`` and 21.6 um to the fault gate).

Release 2.2 is a functional ECO on the routed layout of release 2.1 (section 13, the seventh change), which adds cells of its own beside the spares. Its stage took a spare cell in place of a patch gate of the same function whose place lay within 20 um of an unused spare, and so used the 21 spare cells of the following table. Each is named with the patch gate that it stands for, and the largest distance is given for each module.

====== ===== ============================================================================================= ========
Module Cells Spare cell (patch gate)                                                                       Farthest
====== ===== ============================================================================================= ========
05     2     ``spare_05_inv_0`` (eco_u234), ``spare_05_inv_1`` (eco_u6)                                    11.5 um
06     2     ``spare_06_inv_0`` (eco_u208), ``spare_06_inv_1`` (eco_u252)                                  17.8 um
07     6     ``spare_07_inv_0`` (eco_u133), ``spare_07_inv_1`` (eco_u27), ``spare_07_nand_1`` (eco_u174),  19.3 um
             ``spare_07_nor_1`` (eco_u514), ``spare_07_xnor_0`` (eco_u183), ``spare_07_xor_0`` (eco_u224)
08     3     ``spare_08_inv_1`` (eco_u138), ``spare_08_xnor_0`` (eco_u511), ``spare_08_xor_0`` (eco_u181)  19.9 um
09     5     ``spare_09_inv_0`` (eco_u128), ``spare_09_inv_1`` (eco_u131), ``spare_09_nand_0`` (eco_u566), 19.4 um
             ``spare_09_nand_1`` (eco_u539), ``spare_09_xor_0`` (eco_u226)
17     3     ``spare_17_inv_0`` (eco_u110), ``spare_17_inv_1`` (eco_u114), ``spare_17_xor_0`` (eco_u521)   15.6 um
====== ===== ============================================================================================= ========

The spare flip-flops were not used for the 27 new registers, because a used spare takes the register's name only by a rename, which the spare plan and the chain file do not follow. The other 1,051 spare cells of release 2.2 are unused.
