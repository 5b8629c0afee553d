===================
Oxbow-PLB Interface
===================

1 Overview
==========

Oxbow-PLB takes commands from the command processor on ``cmd_`` and returns a status record for each on ``sts_``. It reads the GPU's page tables through the fabric on the AXI4 read master ``tbl_`` and serves the lists that it builds to the drives on the AXI4 read slave ``lst_``. Its registers are reached over the register ring on ``ring_``. All ports except ``ring_`` and the ring scan chain are synchronous to ``clk_core``. The list formats and the table walk are defined in Oxbow-PLB Specification, sections 2.2 and 3.

In this document an edge is a rising edge of the clock of the port concerned, and a handshake edge is the edge at which valid and ready are both high.

2 Ports
=======

The ports are listed in the following table. The budget is the external input or output delay as a share of the period of the port's clock in the ``func`` mode, counted from the mean clock arrival at the registers. In the ``shift`` mode every port has a budget of 40% of the 10 ns period.

=================== ===== ===== ============ ===== ======================================
Port                Dir   Width Clock        Edge  Budget
=================== ===== ===== ============ ===== ======================================
``clk_core``        in    1                  North Clock, 1.0 GHz (875 MHz in release 1.3), middle of the edge
``clk_ring``        in    1                  South Clock, 125 MHz, asynchronous
``rst_core_n``      in    1     asynchronous South 40% of ``clk_core``
``rst_ring_n``      in    1     asynchronous South 40% of ``clk_ring``
``cmd_valid``       in    1     ``clk_core`` West  40% (457.1 ps)
``cmd_ready``       out   1     ``clk_core`` West  40% (457.1 ps)
``cmd_data``        in    128   ``clk_core`` West  40% (457.1 ps)
``sts_valid``       out   1     ``clk_core`` West  40% (457.1 ps)
``sts_ready``       in    1     ``clk_core`` West  40% (457.1 ps)
``sts_data``        out   64    ``clk_core`` West  40% (457.1 ps)
``tbl_arvalid``     out   1     ``clk_core`` North 50% (571.4 ps)
``tbl_arready``     in    1     ``clk_core`` North 50% (571.4 ps)
``tbl_araddr``      out   52    ``clk_core`` North 50% (571.4 ps)
``tbl_arid``        out   6     ``clk_core`` North 50% (571.4 ps)
``tbl_arlen``       out   8     ``clk_core`` North 50% (571.4 ps)
``tbl_arsize``      out   3     ``clk_core`` North 50% (571.4 ps)
``tbl_arburst``     out   2     ``clk_core`` North 50% (571.4 ps)
``tbl_rvalid``      in    1     ``clk_core`` North 50% (571.4 ps)
``tbl_rready``      out   1     ``clk_core`` North 50% (571.4 ps)
``tbl_rdata``       in    512   ``clk_core`` North 50% (571.4 ps)
``tbl_rid``         in    6     ``clk_core`` North 50% (571.4 ps)
``tbl_rresp``       in    2     ``clk_core`` North 50% (571.4 ps)
``tbl_rlast``       in    1     ``clk_core`` North 50% (571.4 ps)
``lst_arvalid``     in    1     ``clk_core`` East  45% (514.3 ps)
``lst_arready``     out   1     ``clk_core`` East  45% (514.3 ps)
``lst_araddr``      in    15    ``clk_core`` East  45% (514.3 ps)
``lst_arid``        in    8     ``clk_core`` East  45% (514.3 ps)
``lst_arlen``       in    8     ``clk_core`` East  45% (514.3 ps)
``lst_arsize``      in    3     ``clk_core`` East  45% (514.3 ps)
``lst_arburst``     in    2     ``clk_core`` East  45% (514.3 ps)
``lst_rvalid``      out   1     ``clk_core`` East  45% (514.3 ps)
``lst_rready``      in    1     ``clk_core`` East  45% (514.3 ps)
``lst_rdata``       out   512   ``clk_core`` East  45% (514.3 ps)
``lst_rid``         out   8     ``clk_core`` East  45% (514.3 ps)
``lst_rresp``       out   2     ``clk_core`` East  45% (514.3 ps)
``lst_rlast``       out   1     ``clk_core`` East  45% (514.3 ps)
``ring_in_valid``   in    1     ``clk_ring`` South 35% (2,800 ps)
``ring_in_data``    in    48    ``clk_ring`` South 35% (2,800 ps)
``ring_out_valid``  out   1     ``clk_ring`` South 35% (2,800 ps)
``ring_out_data``   out   48    ``clk_ring`` South 35% (2,800 ps)
``ring_node_id``    in    6     ``clk_ring`` South 35% (2,800 ps), static strap
``scan_en``         in    1     both         South Held low in ``func``
``scan_in``         in    17    see text     South Used in ``shift`` only
``scan_out``        out   17    see text     South Used in ``shift`` only
=================== ===== ===== ============ ===== ======================================

Chains 0 to 15 (``scan_in[15:0]``, ``scan_out[15:0]``) are on ``clk_core``, and chain 16 is on ``clk_ring``. The RTL drives ``scan_out`` low, and the chains exist only in the netlist after layout. Every output is driven from a flip-flop, and every input goes to a flip-flop, except that ``sts_ready``, ``tbl_arready`` and ``lst_rready`` also hold their channel's output register in the same cycle.

All valid/ready channels follow the AXI4 rules. A source never withdraws valid and never changes the payload before the handshake, and the block does the same on every channel that it drives.

3 Commands and status
=====================

3.1 Command descriptor
----------------------

A command is a 128-bit descriptor on ``cmd_data``, laid out as the following table shows.

======== =====================================================================================================================================
Bits     Field
======== =====================================================================================================================================
47:0     Buffer virtual address in bytes. For PRP, va[1:0] must be 0, because an NVMe PRP entry is dword aligned. An unaligned buffer uses SGL
68:48    Length in bytes, 1 to 1,048,576. va + length must not exceed 2\ :sup:`48`
108:69   Root frame, which is physical address bits 51:12 of the level-4 table
112:109  List slot
114:113  Format: 0 PRP, 1 SGL, 2 walk-cache invalidate, 3 reserved
127:115  Command tag (13 bits), returned in the status record
======== =====================================================================================================================================

3.2 Status record
-----------------

Each command gives exactly one 64-bit status record on ``sts_data``, laid out as the following table shows.

======== ==================================================================================
Bits     Field
======== ==================================================================================
12:0     Command tag
16:13    Slot, as given in the command
20:17    Completion code (section 3.3)
32:21    List bytes, which is the final fill of the slot
41:33    Entries, which count the PRP entries or SGL descriptors written
44:42    Fault level, 1 to 4 for PAGE_FAULT and TABLE_READ_ERROR (1 is the leaf), else 0
53:45    Pages listed, which count the buffer pages that the list covers
63:54    Zero
======== ==================================================================================

For PAGE_FAULT and TABLE_READ_ERROR the pages listed equal the index within the buffer of the first page that is not listed. For SLOT_BUSY, BAD_FORMAT, LENGTH_ERROR and an invalidate, the list bytes, entries, fault level and pages listed are zero. The fault level of TABLE_READ_ERROR is the level of the read that failed.

3.3 Completion codes
--------------------

The completion codes are listed in the following table.

==== ==================== =====================================================================
Code Name                 Meaning
==== ==================== =====================================================================
0    OK                   The list is complete, or the invalidate sweep has ended
1    SLOT_BUSY            The slot is FILLING, and the slot is untouched
2    BAD_FORMAT           Format 3, and the slot is untouched
3    LENGTH_ERROR         Length 0 or above 1,048,576, or a PRP buffer of more than 256 pages
4    LIST_FULL            An SGL list would pass 128 descriptors, and the first 128 stand
5    PAGE_FAULT           A table entry is not present, or a directory entry has bit 7 set
6    TABLE_READ_ERROR     A table read returned a response other than OKAY
==== ==================== =====================================================================

3.4 Command outcomes
--------------------

A command of format 3 completes at once with BAD_FORMAT, and a PRP or SGL command to a FILLING slot completes at once with SLOT_BUSY. Neither touches the slot.

A PRP or SGL command to a FREE or DONE slot opens the slot on the edge after its handshake edge. The slot becomes FILLING with fill 0, and its use count is incremented. The number of pages is ((va[11:0] + length - 1) >> 12) + 1. If the length is 0 or above 1,048,576, or a PRP buffer spans more than 256 pages, no table is read, the slot turns DONE with fill 0 and the status is LENGTH_ERROR. That status passes through the walker and the leaf stages, so it is released no earlier than 15 cycles after the handshake edge, and later while the leaf stages stall or pass the ends of other walks, and commands that complete at once can overtake it. Otherwise the walk runs and ends in one of these ways:

- OK, with the whole buffer listed.
- PAGE_FAULT at a directory level, where an entry of level 4, 3 or 2 is not present or has bit 7 set (a large page), with nothing written for the pages that lie under it. A fault in the level-2 entry of the second leaf table leaves the pages of the first table listed.
- PAGE_FAULT at the leaf, with the list ending before the faulting page.
- TABLE_READ_ERROR on a directory read, with nothing written for the pages under it.
- TABLE_READ_ERROR on a leaf beat, with the list ending before the first page of that beat that belongs to the buffer.
- LIST_FULL, with the first 128 descriptors standing and fill 2,048.

When several pages cannot be listed, the first in buffer order gives the code and the fault level.

An invalidate (format 2) starts a sweep of all 128 walk-cache entries, and its status (OK) is returned when the sweep ends. Its slot field is ignored and echoed.

A walk's status is released in the cycle in which its slot turns DONE, which is when every line of the list has been written. Status records leave in completion order, not in command order.

3.5 Command handshake
---------------------

``cmd_ready`` is registered. It is high only when a status entry and a walk context are both free, and it is low during a core reset and while any sweep runs. After every cycle in which it is high it is low for one cycle, whether or not a command was taken, so it is high at most every other cycle and the block takes at most one command every two cycles. Every command waits for a free status entry and a free context, including one that will complete at once.

There are ``WALK_CONTEXTS`` status entries and as many contexts. An entry is taken at the command handshake and freed when its status record is taken on ``sts_``, so with ``sts_ready`` held low the block accepts at most ``WALK_CONTEXTS`` commands. A context is taken by a PRP or SGL command that opens its slot and is freed after every table read of its walk has returned. A context can therefore stay busy after the status of its walk has been taken, and ``cmd_ready`` can stay low with every status entry free until the fabric has returned the beats of reads that the walk no longer needs. A command is never held inside the block after its handshake.

``sts_valid`` stays high and ``sts_data`` stays stable until ``sts_ready`` is high at an edge.

4 Table reads
=============

The block is an AXI4 read master on ``tbl_``, and its reads are listed in the following table. Every read has ``tbl_arsize`` 6 (64 bytes) and ``tbl_arburst`` INCR, and its address is aligned to 64 bytes.

================ ================= ======================= =====================================================
Read             ``tbl_arid``      ``tbl_arlen``           ``tbl_araddr``
================ ================= ======================= =====================================================
Directory entry  {0, context}      0                       (table frame << 12) + 8 x index, rounded down to 64
Leaf burst       {1, context}      beats - 1, 0 to 63      (leaf frame << 12) + 64 x first beat
================ ================= ======================= =====================================================

The context number lies from 0 to ``WALK_CONTEXTS`` - 1. A leaf burst runs from the beat holding the first entry that the buffer needs in that table to the beat holding the last, and it never crosses the 4 KB table. Each context has at most one directory read and two leaf bursts outstanding, so at most 3 x ``WALK_CONTEXTS`` reads are outstanding. Which directory reads a walk issues depends on the walk cache, but every read lies on the walk of its command, starting from the root frame. Commands that complete at once, LENGTH_ERROR and invalidates issue no table read. A read granted before its walk ended may appear on ``tbl_`` after the walk's status has been released.

The fabric must return arlen + 1 beats for each read with ``tbl_rlast`` on the last, and it must return reads of one ID in order. It may interleave beats of different IDs. A response other than OKAY ends the walk with TABLE_READ_ERROR (section 3.4). The block takes every beat that it has asked for, also after its walk has ended, and discards the beats that it no longer needs. ``tbl_rready`` may be low in any cycle, because the leaf stages stall when the list memory queues are full.

5 List reads
============

5.1 Address and bursts
----------------------

The block is an AXI4 read slave on ``lst_`` with a 32 KB window. ``lst_araddr[14:11]`` is the slot, [10:6] the line and [5:0] the byte, which is ignored because every beat returns a whole 64-byte line. Beat i of a burst reads line start + i of the slot in which the burst starts. A burst has ``lst_arlen`` + 1 beats (1 to 256), and ``lst_rlast`` is high on the last. ``lst_rid`` returns ``lst_arid``. ``lst_rresp`` is OKAY (0) or SLVERR (2), and an SLVERR beat carries zero data. Every beat of a burst is returned, whatever its response.

Beats of one ID return in the order of their AR handshakes, and beats of different IDs may interleave. ``lst_arready`` is registered. The AR inputs are registered in every cycle in which ``lst_arready`` is high, and the handshake is formed from the registered copies one edge later, so a cycle in which ``lst_arready`` was high is counted as a handshake until then. ``lst_arready`` is therefore low when the AR queue (8 entries) would be full after such a handshake, and with seven entries in use it is high at most every other cycle. ``lst_rvalid`` stays high and the R payload stays stable until ``lst_rready`` is high at an edge.

5.2 Slot states
---------------

Each of the 16 slots is in one of three states, which the following table lists. The fill is the count of bytes of the list written without a gap from line 0.

=========== =====================================================================================
State       Meaning
=========== =====================================================================================
FREE        Not opened since the last core reset
FILLING     A walk is writing the slot
DONE        Every line of the walk has been written, and the fill is the final list length
=========== =====================================================================================

5.3 Beat outcomes
-----------------

Each beat is checked on its own, with the rules of the following table taken in order. L is the line of the beat within its slot.

=================================================================== =====================================================
Condition                                                           Outcome
=================================================================== =====================================================
``lst_arsize`` is not 6 or ``lst_arburst`` is not INCR              SLVERR
Line past 31 of the slot in which the burst started                 SLVERR
The slot has opened after the AR handshake, any number of times     SLVERR
FREE                                                                Held, and SLVERR once HOLD_TIMEOUT cycles have passed
FILLING and (L + 1) x 64 <= fill                                    OKAY with the line
FILLING and (L + 1) x 64 > fill                                     Held without limit
DONE and L x 64 < fill                                              OKAY with the line, whose unused tail is zero
DONE and L x 64 >= fill                                             SLVERR
=================================================================== =====================================================

A burst belongs to the list that its slot holds just after its AR handshake edge, so a burst whose AR handshake falls on the edge on which its slot opens (section 9) belongs to the new list. A read accepted while a slot holds one list is never answered with a line of a later list of that slot, whatever the number of opens, and a beat checked after any later open of its slot returns SLVERR. Releases up to 2.1 compare an 8-bit use count taken at the handshake, which repeats after 256 opens, so there a read that waits across 256 opens of its slot, or a multiple of 256, is answered as if the slot had not opened. From release 2.2 on the block keeps the count and marks every waiting read of a slot whose count wraps from 255 to 0. A held beat holds up the later beats of its ID but not other IDs. When a hold ends in SLVERR, the held beat and every remaining beat of its burst return SLVERR. The hold time-out applies only while the slot is FREE, and the count starts when the burst is first held. HOLD_TIMEOUT 0 ends a hold at once. A beat never returns a line before that line has been written, and it never returns a line of a list opened after its AR handshake.

5.4 First data and back-pressure
--------------------------------

The first R handshake of a burst comes at most five edges after its AR handshake, provided the first line is readable (OKAY in section 5.3), no other burst is in the inbound pipeline and ``lst_rready`` is high. The testbench reports this latency as ``read_first_data_cycles``.

With ``lst_rready`` held high, a burst whose lines pass the check (OKAY or SLVERR in section 5.3) streams one beat a cycle, and the next burst that has been handshaken and whose lines pass follows its last beat without an idle cycle, except in the following cases, which all involve a hold or the hold table:

- A burst that waited in the hold table for an older burst of its ID leaves one cycle late when a one-beat burst of another ID leaves between them.
- A burst that moves from the head of the AR queue into the hold table, to wait for an older burst of its ID, in the cycle in which that burst's last beat enters the pipeline leaves two cycles late. One cycle earlier or later it follows without an idle cycle.
- A burst of the AR queue that must wait in the hold table for an older burst of its ID moves there from the queue head, one burst a cycle, and the bursts behind it start only then. While a burst from the hold table streams, the moves cost nothing. Behind a burst from the AR queue, n such bursts leave n + 1 idle cycles.
- A beat whose check holds returns nothing and stops the beat that started behind it, which leaves one to three idle cycles. A burst of at most eight beats whose first line is unwritten when it is handshaken moves into the hold table without a check, and costs nothing, when at least two bursts are in the AR queue, none of them has its ID, the table has a free entry and no other burst enters it in that cycle (Oxbow-PLB Specification, section 6.5). Otherwise it holds at its first check.
- A held burst is checked again only after its line is written, its slot changes state, the last older burst of its ID ends or it times out (Oxbow-PLB Specification, section 6.3). Only the recheck after an older burst's end can hold again, which happens when the burst's own line is still unwritten.
- A burst that streams and reaches a line not yet written holds at that line, and so does it at each such line that it reaches after it resumes.
- A burst that waits in the hold table for its line is issued two cycles after the line becomes readable, and later only while other beats take the issue stage.
- While the hold table is full, as described below. The held head of the AR queue is then checked again when a table entry is freed, which also costs one to three idle cycles.

The figures come from the burst-gap probe of the read path (Oxbow-PLB Idle Cycles Between List Bursts), which found no other case.

Up to 16 held bursts wait in the hold table while the bursts behind them go on. When the hold table is full, a burst that must hold waits at the head of the AR queue and holds up every burst behind it until a held burst leaves the table.

6 Register ring
===============

6.1 Flit format
---------------

A flit is 48 bits wide, laid out as the following table shows.

======== ============================================================================================
Bits     Field
======== ============================================================================================
47:42    Node id of the target in a request, or of the responder in a response
41:40    Kind: 0 read request, 1 write request, 2 response, 3 reserved
39:38    Response status: 0 OK, 1 RETRY, 2 CORE_RESET, 3 BAD_ADDRESS (zero in a request)
37:32    Register word address
31:0     Write data in a write request, or read data in a response, ignored in a read request
======== ============================================================================================

6.2 Ring behaviour
------------------

A flit is present in a cycle in which ``ring_in_valid`` is high. The node registers every flit as it arrives and judges it in the next cycle, and ``ring_out`` is registered, so a flit leaves exactly two ``clk_ring`` cycles after it arrives. A read or write request whose node id equals ``ring_node_id`` is taken off the ring. Every other flit (responses, requests to other nodes and flits of the reserved kind) is forwarded unchanged two cycles after it arrives. The resets are applied to a flit when it is judged, one cycle after it arrives, except that a flit that arrives while the ring is in reset is always dropped.

The response to a request has the node id ``ring_node_id``, kind 2, the address of the request, and the read data for a read or zero for a write. It leaves in an output cycle that is empty or that the node's own request has freed, so its latency depends on the traffic on the ring. One access is outstanding at a time. A request that arrives while an access is outstanding gets a RETRY response at once, in its own slot, and the outstanding access is not disturbed. If a response is waiting when a new request to the node arrives, the waiting response leaves in that slot and the new request becomes the outstanding access. Responses other than OK carry zero data.

While the core is in reset, every request to the node is answered with CORE_RESET at once in its own slot, also while an access is outstanding. Such a request never reaches the core, a response that was waiting keeps waiting for an empty slot, and an outstanding access completes with CORE_RESET. While the ring is in reset, the node takes and sends nothing, ``ring_out_valid`` is low, and arriving flits are dropped.

7 Registers
===========

The registers are 32-bit words on ``clk_core``, at the word addresses that the following table lists.

======= ================= ====== ===============================================================================
Address Name              Access Content
======= ================= ====== ===============================================================================
0x00    BLOCK_ID          RO     [31:16] 0x0B50, [15:8] 16 (slots), [7:0] ``WALK_CONTEXTS``
0x01    HOLD_TIMEOUT      RW     [15:0] hold time-out in ``clk_core`` cycles, reset 4,096
0x02    STATUS            RO     [0] sweep running, [12:8] walk contexts busy
0x03    SLOT_STATE        RO     Slot s at [2s+1:2s]: 0 FREE, 1 FILLING, 2 DONE
0x04    COMMANDS          RC     Commands accepted on ``cmd_``
0x05    ERRORS            RC     Status records with a code other than OK
0x06    LAST_ERROR        RC     [31] valid, [20:8] tag, [7:4] slot, [3:0] code of the newest record not OK
0x07    LEAF_BEATS        RC     Leaf beats taken on ``tbl_``, the discarded beats of ended walks included
0x08    READ_BEATS        RC     R beats sent on ``lst_``
0x09    READ_ERRORS       RC     R beats sent with SLVERR
0x0A    HOLD_TIMEOUTS     RC     Bursts ended by the hold time-out
======= ================= ====== ===============================================================================

Other addresses answer BAD_ADDRESS. A write to an RO register is ignored and answered OK. An RC register returns its count on a read, which leaves it unchanged, and any write clears it, whatever the data. ERRORS and LAST_ERROR take a record when it is released (section 3.4). Counters are 32 bits wide and saturate. Bits not listed read as zero and ignore writes. COMMANDS counts every handshake on ``cmd_``, invalidates and commands that complete at once included.

8 Resets
========

8.1 Reset rules
---------------

Both resets are active low and asynchronous at the pins, and each is synchronized into each clock domain by two flip-flops. Each reset must be held low for at least four periods of the ``clk_ring`` in use (32 ns at 125 MHz, 40 ns at 100 MHz), with both clocks running. That length covers both synchronizers, the other domain's view of the reset and the longest register access. The two resets may be asserted in any order and may overlap.

A domain is in reset from its synchronized reset's rise to its fall. The synchronized reset rises within three edges of the domain's clock after the pin falls, and it falls so that the domain's logic acts again from the third or fourth edge after the pin rises. A transfer that completes between the fall of the pin and the start of the reset is dropped with the reset. While a domain is in reset none of its ports accepts a transfer. ``cmd_ready``, ``tbl_rready`` and ``lst_arready`` are low, and ``sts_valid``, ``tbl_arvalid``, ``lst_rvalid`` and ``ring_out_valid`` are low.

8.2 Effect of each reset
------------------------

The effect of each reset alone and of both together is given in the following table.

====================== ===============================================================================================
Reset                  Effect
====================== ===============================================================================================
``rst_core_n`` alone   Every slot is FREE with fill 0 and use count 0. Walks, contexts, status entries, pending
                       status records, table reads and list reads are dropped. The walk cache is swept (128 cycles,
                       ``cmd_ready`` low). Counters and LAST_ERROR are zero, and HOLD_TIMEOUT is 4,096. The ring node
                       goes on forwarding and answers requests to itself with CORE_RESET
``rst_ring_n`` alone   The ring node drops its request buffer and any outstanding access, and sends nothing. The core
                       side, its registers and all traffic on ``cmd_``, ``sts_``, ``tbl_`` and ``lst_`` are untouched
Both                   Both effects above
====================== ===============================================================================================

``rst_core_n`` is also ARESETn of ``cmd_``, ``sts_``, ``tbl_`` and ``lst_``, so the command processor, the fabric and the drives drop their transfers with the block, as AXI4 requires. The contents of the list memory survive a core reset, but every slot is FREE and none of it can be read.

A register access that the core has started when the ring reset arrives is completed, so a write may take effect even though its response is lost. After a reset of either domain alone the core performs no access that the ring node did not send after that reset, and no access twice. After a core reset requests that arrive from the fourth ``clk_ring`` edge after ``rst_core_n`` rises are served normally. After a ring reset the node handles flits that arrive from the fourth ``clk_ring`` edge after ``rst_ring_n`` rises, and earlier ones may be dropped.

8.3 Clock relation
------------------

``clk_ring`` runs at 125 MHz (8 ns) and may run as slow as 100 MHz (10 ns). It is asynchronous to ``clk_core``, so its edges may fall at any point of the ``clk_core`` period, and its period need not be a whole number of ``clk_core`` periods, which lets the phase between the clocks drift.

The testbench gives each run a ``clk_ring`` period in whole picoseconds from 8,000 to 10,000 (``+ring_period_ps``) and the delay of its first rising edge after a ``clk_core`` rising edge (``+ring_phase_ps``). Both hold for the whole run, without jitter, so the phase moves in every ``clk_ring`` cycle by the amount by which the period exceeds a whole number of ``clk_core`` periods. Every run starts at a phase of its own. The runs that sweep the phase (``+phase_sweep``) use a period that is not a whole number of ``clk_core`` periods, and the others use 8.0 ns. Each run reports the phases of the register accesses that crossed between the clocks in 50 ps bins of the ``clk_core`` period, and a sweep run fails if any bin stays empty.

9 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one address or resource, or states that their order is free. Edge h is the handshake edge of a command on ``cmd_``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - A read beat and the write of its line
     - A read wins its group, so the write waits a cycle in its queue. The beat is held until the edge on which the write is performed and is then rechecked and served the written line. A beat never returns a line before its write.
   * - A read held on a FREE slot
     - The burst is held. If HOLD_TIMEOUT cycles pass, its remaining beats return SLVERR. If a command opens the slot first, the use count changes and its remaining beats return SLVERR, because the read was accepted before that list existed.
   * - A read held on a FILLING slot
     - The burst waits without limit. It returns the line once the line is written, or SLVERR if the walk ends with fill at or below 64 x L.
   * - A new command to a slot with reads in flight
     - To a FILLING slot the command gets SLOT_BUSY and the reads are untouched. To a FREE or DONE slot the slot opens at edge h + 1. Each remaining beat of a burst accepted at edge h or earlier returns either its line of the old list or SLVERR, and once one of its beats returns SLVERR for this reason every later beat does. It never returns a line of the new list.
   * - A read in the cycle after a command handshake
     - A read whose AR handshake is at edge h + 1 or later belongs to the new list. Its beats are held until the lines are written. A read whose AR handshake is at edge h or earlier follows the row above.
   * - Two commands to one slot
     - A command to a slot whose previous walk has not ended gets SLOT_BUSY, also when the two handshakes are two edges apart, the closest that ``cmd_ready`` allows. A command whose handshake comes before the status of the previous walk has been taken on ``sts_`` may either get SLOT_BUSY or open the slot, so that order is free. Once that status has been taken, the command opens the slot.
   * - An invalidate and walks in flight
     - Walks in flight go on. The table entries that they use may be older or newer than the invalidate, so that order is free, but they install nothing in the walk cache once the sweep has started. Every command accepted after the invalidate sees only entries read from the tables after the sweep started. The invalidate's status returns when the sweep ends, in completion order with the walks' statuses.
   * - A ring request while one is outstanding
     - The new request gets RETRY at once, and the outstanding access completes normally.
   * - Status records
     - Records leave in completion order. Records that complete in the same cycle leave in any order, so each must be matched by its tag and slot.
   * - A group conflict between a read and a write
     - The read wins and the write waits in its group's queue. List contents and read order are unaffected. When the queues fill, ``tbl_rready`` falls.
   * - Reads of one line by different IDs
     - Each is served the same data. Their order is free.
   * - A write of HOLD_TIMEOUT while bursts are held
     - The new value may or may not apply to bursts already held, so that order is free. Bursts held after the response to the write use the new value.
   * - A command in the cycle after a core reset
     - ``cmd_ready`` stays low through the 128-cycle sweep, so the command waits with ``cmd_valid`` high. ``cmd_ready`` rises between 128 and 140 ``clk_core`` cycles after ``rst_core_n`` rises.
   * - A list read in the cycle after a core reset
     - The burst is accepted once ``lst_arready`` rises. Every slot is FREE, so it is held and follows the second row.
   * - A ring request in the cycle after a reset
     - The request is served if it arrives from the fourth ``clk_ring`` edge after the reset pin rises (section 8.2).
