=======================
Oxbow-PLB Design Review
=======================

1 Scope
=======

The plan of Oxbow-PLB was reviewed against its requirements before any design work. Each finding was shown on a concrete failing case, and the plan was then fixed. A second review of the read ordering added four cases (S1 to S4), which were settled before the RTL of the read path was written. All four are fixed in the RTL. The rules that resulted are part of Oxbow-PLB Specification, and the port-visible outcomes are part of Oxbow-PLB Interface.

2 Findings
==========

The findings are listed in the following table with their fix and the test or run that covers each. The bench runs are those of the top-level testbench, the protocol model check runs with ``make model``, and the flow and sign-off runs are recorded in runs/. A bench result is that of the final RTL, release 2.4's, whose twelve runs all pass at 1.0 ns under the bench check of the whole sign-off run of release 2.4 (run release_2_4; Oxbow-PLB Release 2.4), and whose netlist simulation on that layout's final netlist passes too. In the four-state simulator (``make bench``) all twelve also pass at 1.0 ns. A cover that was not run on the final RTL or layout says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Every walk keeps its slot FILLING, so with 16 slots no more than 16 walks run, and contexts above 16 would sit idle.
     - Serious
     - ``WALK_CONTEXTS`` is limited to 8 to 16. If 16 falls short of the size, the planned size is corrected.
     - Bench run backpressure, with a walk on every context and none above ``WALK_CONTEXTS``
     - Passes, with 8 walks in flight at 8 contexts
   * - R2
     - Sixteen walks start at line 0 of their slots, all in group 0, while a 32-beat read alternates groups. One in-order line queue then writes 16 lines in 32 cycles, half the leaf rate.
     - Serious
     - A line queue and arbiter per group, a fill pointer over the gap-free prefix, and a sequencer that keeps one burst until it ends or holds.
     - Bench run workload (``leaf_beats_per_kcycle``, ``read_beats_per_kcycle``)
     - Passes, with 968 leaf and 968 read beats per 1,000 cycles at 1.0 ns (969 read beats at 1,142.8 ps). Two lines per group with one common ready had given 762 to 776, and the fix took four lines per group with a ready for each group
   * - R3
     - A 12 KB PRP list is 24 bytes long. Its only line fails (0 + 1) x 64 <= 24, so it is held and then answered SLVERR once the slot is DONE.
     - Serious
     - In DONE a beat to line L proceeds when L x 64 < fill, and the tail of the last line is written as zeros.
     - Bench run short_lists
     - Passes
   * - R4
     - The slot turned DONE when the walk ended while its last line still waited behind reads, so a recheck of a beat for that line returned SLVERR on a complete list.
     - Serious
     - The slot turns DONE, and its status is released, when the fill pointer reaches the final length.
     - Bench run holds (a read of the last line just behind the writer, with reads holding the group)
     - Passes
   * - R5
     - A command to a DONE slot reset its fill while an accepted burst waited behind ``lst_rready``, and the burst was then served lines of the new list with OKAY.
     - Serious
     - An 8-bit use count per slot, recorded at the AR handshake, with SLVERR for beats of a reused slot and for beats past the end of the starting slot.
     - Bench run reuse
     - Passes
   * - R6
     - The AR register, check, grant, macro read, lane register and output register put the first R handshake at edge 6.
     - Serious
     - The check, group grant and bank address are registered together at edge 1, and the macro read is issued before the check result is known.
     - ``read_first_data_cycles`` of every run that reads, and its assertion in the testbench
     - Passes, with 5 in every run
   * - R7
     - An unmerged SGL beat gives two lines (three with the final flush) while a queue drains one a cycle, and beat-counted back-pressure lost lines within 4 to 6 cycles.
     - Serious
     - The leaf and formatter stages stall back to the two-entry skid buffer behind ``tbl_rready``.
     - Bench run short_lists (back-to-back unmerged SGL bursts, PRP walks ending mid-line), and the SGL window of the workload run
     - Passes, with 516 unmerged SGL leaf beats per 1,000 cycles at 1.0 ns (517 at 1,142.8 ps)
   * - R8
     - With a registered ``lst_rready``, a beat was replaced in the output register in the cycle after ``lst_rready`` fell.
     - Serious
     - The ready input of each outgoing channel holds its output register in the same cycle, and reads are granted only against free entries of a five-beat output FIFO.
     - Bench run backpressure, with its protocol assertions
     - Passes
   * - R9
     - Eight early reads on cold walks filled the AR queue, and a ninth drive's read of a DONE slot waited for more than 1,000 cycles.
     - Serious
     - A 16-entry hold table apart from the AR queue. The limit when it is full is stated in the specification.
     - Bench run holds (16 early reads while another drive reads a DONE slot at full rate)
     - Passes
   * - R10
     - A ring reset after an odd number of accesses cleared the request toggle, so the core performed a ghost access and the next request matched a stale acknowledge. A core reset alone replayed the last access.
     - Serious
     - Each side holds its toggles at zero while its own or the other domain's reset is active, the core completes an access it has started, and each reset lasts at least four ``clk_ring`` cycles.
     - Bench runs reset_ring, reset_core and reset_both
     - Pass
   * - R11
     - Nothing cleared the tag macro at reset, so a reused root frame hit old entries. With one generation bit, a directory read issued before two invalidates was installed after both.
     - Serious
     - A sweep after every core reset with ``cmd_ready`` low, lookups held during sweeps, and a fill-permission flag per context.
     - Bench run invalidate
     - Passes
   * - R12
     - Strap pairs repeat every 5 um, so a 16 um bump pad on M7 covered straps of both rails and broke the maximum width of M7.
     - Serious
     - No pad is drawn. Under each footprint only that bump's rail has M7 straps, and the other rail is carried across on M6.
     - Sign-off drc and lvs, and the footprint check of the floorplan and grid check script
     - Sign-off drc (0 markers) and lvs pass on the final layout (run signoff_tenth). The footprint check of the floorplan and grid check script runs in CI on the placed layout
   * - R13
     - For about half of the bump alignments the drop passed 2.5%, up to 3.8%, at the walk-cache corner or the east end of the list row.
     - Serious
     - The core's offset to the bump grid is chosen with the floorplan, so that each rail has a bump near both row ends and the walk-cache corner.
     - Sign-off ir, with the bump sources at the chosen offset
     - Closed. Sign-off ir gives 1.77% at the worst rail (run signoff_tenth), after the offset was chosen from each walk-cache macro and the M5 and M6 straps were widened (Oxbow-PLB Grid and Bump Trials). Before, it was 3.34% on VSS (signoff_second)
   * - R14
     - The hold time-out of 4,096 cycles also applied to FILLING slots, and a cold walk needs four or five dependent fabric round trips.
     - Minor
     - The time-out applies to FREE slots only.
     - Bench runs errors (time-out on a FREE slot) and holds (cold walks)
     - Pass
   * - R15
     - A synchronous reset behind a closed clock gate never reached an idle context's register bank.
     - Minor
     - The functional enable of every clock gate includes the synchronized reset.
     - Bench run reset_core, from a random start state
     - Passes
   * - R16
     - The budget gave 4,000 cells to trees and buffers, where hold buffers for about 1,250 macro inputs, scan repair, port buffers and the tree need about 12,000.
     - Minor
     - The budget was revised, and the count at the first placement sets ``WALK_CONTEXTS``.
     - Synthesis and placement cell counts in runs/
     - Synthesis gave 84,248 cells at 16 contexts, and the first placement 92,042 at 16 and 76,913 at 8, so the parameter is 8. The netlists at 8 contexts placed far above the estimate of about 48,000, so the planned size was corrected to the count derived for each unit from the netlist at 8 contexts (Oxbow-PLB Specification, section 1.3). It was 89,550 at release 1.0 and is 78,684 for the clock-gated netlist. The final layout places 81,973, and 1,072 spare cells beside them (run signoff_tenth)
   * - R17
     - The timing fallback would have split the scoreboard check, the tag compare and the lane mux, which have one cycle each by requirement.
     - Minor
     - Only the leaf and formatter stages may be split. The other paths are closed physically.
     - Synthesis and placement timing in runs/
     - No stage is split. Routed, the worst setup slack is +91.6 ps and the worst hold slack +7.3 ps over every mode and corner (run signoff_tenth)
   * - R18
     - A clock rule of double width is illegal on M6 and M7, where the kit forbids even multiples of the minimum width.
     - Minor
     - The trunk uses 0.16 um (five times the minimum) with double spacing.
     - Sign-off drc
     - Sign-off drc finds no marker on the final layout (run signoff_tenth)
   * - R19
     - The ring chain holds about 200 flip-flops against about 1,000 in each core chain, so one 10% balance over all 17 chains cannot be met.
     - Minor
     - The balance applies to the 16 core chains.
     - Chain check of the floorplan and grid check script
     - The chains traced in the netlist view of the final layout hold 1,490 or 1,491 flip-flops in each core chain and 177 in the ring chain, and the chain check of the floorplan and grid check script runs in CI on the placed layout
   * - R20
     - With one leaf burst per context, a walk across two leaf tables waited for the first burst's last beat before issuing the second.
     - Minor
     - Two leaf bursts per context on the same ID, with the second issued before the first ends.
     - Bench runs workload and cases (two-table buffers)
     - Pass
   * - R21
     - A 1 MiB buffer that does not start on a page needs 257 PRP entries.
     - Minor
     - A PRP transfer spans at most 256 pages, and LENGTH_ERROR is returned otherwise.
     - Bench runs cases (lengths) and errors
     - Pass
   * - F1
     - A directory entry with bit 7 set (a 2 MB or 1 GB page, or a reserved bit at level 4) was followed as a table pointer, so a buffer mapped with large pages got a list of frames read out of its data page, and no status said so (release 1.2).
     - Serious
     - Such an entry ends the walk with PAGE_FAULT at its level, as a non-present entry does, and is never installed in the walk cache (Oxbow-PLB Specification, sections 2.2 and 13). Shipped as release 1.3, a fix in the metal and via layers of release 1.2 that uses one spare NAND2.
     - Bench run cases (case file large_pages, with directory-read counts), the walker unit bench, and sign-off's frozen, equiv and rtl checks on the fixed layout
     - Fixed. The cases run fails on release 1.2's RTL at its first faulting command and passes on the new RTL and on the fixed layout's netlist
   * - G1
     - At the 1.0 GHz grade trial the list-row channels were exclusive fences, which no clock-tree buffer may enter. The leaf buffers of their 128 registers each were legalized outside the row, up to 75 um away across one or two macros, with 37 and 45 single-sink leaves in lanes 1 and 2. The ``clk_core`` registers spread over 34.7 ps at SS and hold repair took 6,034 buffers by global routing.
     - Serious
     - Each channel keeps one row outside its fence in each eighth of its height, under a hard blockage that is lifted just before the tree (Oxbow-PLB Specification, section 10).
     - ``make check-channel-clocks`` on the final layout (each channel register's leaf buffer within 40 um), with its bad copy ``check-channel-clocks-bad``, and the clock-tree check
     - Fixed with eight rows a channel. With four rows, grade_first passed but grade_fourth failed the check at 75.4 um, since one leaf found no free site in its channel. Run grade_fifth, the layout of release 2.0, has every channel register on a leaf inside its channel, within 31.1 um
   * - G2
     - The tree builder placed the tree's root by its own rule, which moved it about 30 um between two netlists of one floorplan (release 1.2) and put about 20 ps more latency on every register.
     - Moderate
     - The root is set at the median of the ``clk_core`` sink clock pins after the tree is built (Oxbow-PLB Specification, section 10).
     - The flow's tree report (``post_cts: tree root``) and the clock-tree check
     - Fixed. The root stands at the sink median in every run of the grade
   * - G3
     - At 1,000 ps the port budgets shrink with the period, and the bench must run the core clock at the signed-off period for sign-off's power check. At that period the 8 ns ring clock is exactly eight core periods, so the bench saw the two clocks at one fixed phase, with every ring edge 0.4 ns after a core edge, where at 1,142.8 ps the phase walked.
     - Moderate
     - The budgets are derived again at 1,000 ps (Oxbow-PLB Specification, section 7), and every bench run is given ``+period_ns=1.0``. In release 2.1 every bench run starts the ring clock at a phase of its own, and the reset_core, reset_ring, reset_both and ring runs use periods of 8,007, 8,019, 8,011 and 9,871 ps, so the phase walks through the core period. Each run tables its ring crossings in 50 ps bins, and a sweep run fails on an empty bin (Oxbow-PLB Interface, section 8.3).
     - Sign-off's slack and bench checks; the four sweep runs; ``make bench-phase-fail``, which passes only when the ring run at exactly 8.0 ns fails its sweep
     - Closed. The four sweep runs fill all 20 bins in both directions (fewest 2 to 19 a bin), and all twelve runs pass at 1.0 ns on the RTL of release 2.1 (run func21)
   * - G4
     - In release 2.0 the clock pin of the list macro ``u_sram_g1_l2`` arrived 37 ps ahead of the registers' mean at SS, because no tree net within reach of its buffer clocked it later. It set the ``clk_core`` skew at 52.3 ps against the 40 ps aim.
     - Minor
     - A macro that still arrives more than 6 ps ahead of its aim after the net and size choice gets up to two buffers of the tree's sizes in series on its branch, found by a query of the arrivals (Oxbow-PLB Specification, section 10).
     - The clock-tree check on the final layout, and the flow's tree report (``post_cts: ... delayed by``)
     - Fixed. Run skew_first gives 35.2 ps at SS on the netlist of release 2.0, and the layout of release 2.1 29.9 ps
   * - V1
     - A core reset that fell between 16.2 and 28.8 ns after a register read's request flit made the ring node answer the read OK with zero data. The core's reset cleared the acknowledge toggle two or three core edges after the pin, while the ring node saw the reset only two or three ring edges after it, and took the dropped toggle, or an acknowledge given just before the reset, as the end of the access.
     - Serious
     - The response word is reset to CORE_RESET with zero data, so such an access is answered CORE_RESET (Oxbow-PLB Specification, section 13, the sixth change).
     - Bench run reset_core, which steps the core reset across a ring access in steps of 0.9 core periods at a walking phase and checks the read data
     - Fixed. The run fails on the RTL of release 2.0 at 8 to 10 of its points at every phase tried, and passes on the RTL of release 2.1
   * - V2
     - A walk whose status waits while another slot's status is released was not met by the bench at 1.0 ns, so a release mask that also clears slot 5's wait (mutant 23 of sign-off's draw) lost that slot's status and survived.
     - Moderate
     - None in the RTL. The errors run sweeps a level-4 fault on slot 0 against a one-page walk on each other slot, at 13 offsets and 2 phases, beside a stream of BAD_FORMAT commands, and checks every status.
     - Bench run errors, and ``make mutant-bench``, which passes only when that run fails on the mutant
     - Closed. The run passes on the design and fails on the mutant, and sign-off counts mutant 23 as caught (29 of 30)
   * - V3
     - No random traffic of the bench wrote a directory entry with bit 7 set, so only the large-pages case file met the large-page term.
     - Moderate
     - None in the RTL. The errors run writes 30 buffers with a bit-7 entry at level 4, 3 or 2, half repeated on a second slot, with the status and the directory reads predicted.
     - Bench run errors, and ``make bench-large-page-fail``, which passes only when that run fails on a walker without the term
     - Closed. The run passes on the design, and fails on the changed walker with wrong statuses and read counts
   * - V4
     - The shift simulation of the layout netlist checked chain lengths and inversion, not the order of the flip-flops, so a chain file with two flip-flops swapped passed.
     - Moderate
     - The simulation reads every listed flip-flop in the layout netlist and checks that it switches at the edges of its listed chain and position, for all 17 chains.
     - ``make check-scan-shift`` and ``make check-scan-shift-bad`` (own checks of ``make signoff``)
     - Closed. 24,030 flip-flops in 17 chains with none off their position on release 2.0's layout, and the swapped chain file fails on exactly the two cells
   * - V5
     - Mutant 17 of sign-off's draw leaves the queued-line valid bits of list group 1 set through a core reset, and survives the bench.
     - Minor
     - None. The lines that it writes during and just after the reset belong to FREE slots, which no read can reach, and opening a slot clears its written-line counts.
     - Port traces of all twelve bench runs on the design and on the mutant, which are equal (Oxbow-PLB Mutant Tests, section 3)
     - Open as a survivor, mutant 16 of the draws of releases 2.3 and 2.4. No test can show it at the ports, and no proof was made
   * - V6
     - Mutant 109 of sign-off's control draw holds bit 0 of every value loaded into slot 13's use count, so that count repeats after 128 opens. A read that waits in the AR queue behind a stopped inbound port while its slot opens 128 times then returned OKAY with the newest list's line, and the bench had no such case. The earlier proofs had modelled the mutant as a reset value of one.
     - Moderate
     - None in the RTL. The reuse run holds a one-beat read of each slot behind a 32-beat FIXED burst with ``lst_rready`` low across 128 opens of that slot, and requires SLVERR.
     - Bench run reuse, and ``make mutant-bench``, which passes only when that run fails on the mutant
     - Closed for release 2.1, in which sign-off counts the mutant as caught (19 of 20 in control logic). From release 2.2 on it survives, because its count repeats only across an open from 255, which the wrap flag marks, so a read held across 128 opens is answered SLVERR as on the design. A fourth proof showed that it changes no output of the scoreboard and inbound pair of release 2.2 in functional mode, from a power-up in reset, and fails on release 2.1 (Oxbow-PLB Proofs of the Use-Count Mutants, section 8). On the sequencer of releases 2.3 and 2.4 the same invariant is no longer inductive (ABC's induction step is undecided at depth 2), so the mutant is unproved there. Sign-off counts it as a survivor, mutant 110 of the control draw of releases 2.3 and 2.4
   * - V7
     - The use count is eight bits wide, so a read that waits while its slot opens 256 times, or a multiple of 256, sees its count again and returns a line of the newest list, which Oxbow-PLB Interface, section 5.3, forbids without a limit on the opens. Found by reading the RTL of release 2.1, then shown by the held-read test of the reuse run, in which the six reads held across 256 and 512 opens return OKAY with the newest list's line (Oxbow-PLB Reads Held Across Many Opens, section 2).
     - Moderate
     - Release 2.2 flags every read record (AR queue, hold table, candidate, current burst, issue stage) when its slot's count wraps from 255 to 0 after the record's count was taken, and the check answers ERROR on a set flag (Oxbow-PLB Specification, section 13, the seventh change). Release 2.2 built it as a functional ECO on release 2.1's routed database, and from release 2.3 on it is part of rtl/.
     - Bench run reuse with ``+held_read_opens`` (10 held reads across 255 to 512 opens, two in the hold table), and the fault table of the sign-off configuration, in which the RTL with release 2.1's check must fail that run
     - Fixed from release 2.2 on. The run fails on the RTL of release 2.1 and passes on releases 2.2, 2.3 and 2.4. Open in release 2.1 and in the 875 MHz grade (release 1.3)
   * - V8
     - Mutant 98 of sign-off's control draw (slot 10's use count not cleared by reset) survives the bench. A third proof, an induction over an offset invariant on every copy of the count, passed its base case but gave no answer on its induction step within 1,500 s.
     - Minor
     - None. The offset between the two counts of a slot is fixed from the last reset on, and every copy in flight carries the same offset, so no port is expected to show it.
     - ``make formal-use-count`` (Oxbow-PLB Proofs of the Use-Count Mutants, section 7)
     - Open as an undecided survivor, in releases 2.2, 2.3 and 2.4 too
   * - V9
     - The logic patch of release 2.2 gives its 27 flag registers as plain flip-flops of synthesis on the clock port, with no chain. A layout built from it as given would not be full scan, the flags would be unknown in capture, and they would be clocked ahead of the tree.
     - Minor
     - The ECO stage swaps each flag to the scan flip-flop, hangs it on an ungated ``clk_core`` leaf within 30 um and a scan-enable leaf, and stitches it into the nearest chain (7 into chain 1, 20 into chain 2). The chain file is renewed with the layout.
     - ``make eco-func-scan`` (the shift simulation of the ECO netlist with the renewed chain file, 24,057 flip-flops) and ``make eco-func-scan-stale``, which must fail with the old chain file
     - Closed for release 2.2. Every flag is on a leaf within 9.6 um, and the shift simulation passes with none off its position. Release 2.3 synthesizes the flags with the rest of the RTL, so the flow swaps and stitches them like every other flip-flop
   * - V10
     - The read-path unit bench instantiates the scoreboard and inbound without ``chk_wrapped``, ``wrap_valid`` and ``wrap_slot``, so on the patched copy of release 2.2 those inputs float, and the fix had no unit-level test.
     - Minor
     - The unit bench connects the three ports, checks that ``wrap_valid`` rises exactly on every 256th open of a slot, and holds reads across 255, 256 and 257 opens at every place a record can wait, with the wrap landing at each edge from the AR handshake through the issue stages, and with later beats of 12- and 16-beat INCR bursts checked after it.
     - ``make unit-read`` (in both simulators and from a random state), and ``make unit-read-bad``, which passes only when the same bench on the RTL with release 2.1's check fails on reads held across 256 opens at all seven places and on nothing else
     - Closed. Every place is met by at least one wrap (12,699 beats in all in the four-state run of release 2.3's bench); on release 2.1's check 260 beats return OKAY after 256 opens
   * - V11
     - LEAF_BEATS counted the beats handed to the entry checks, not the beats taken, so a walk that ended while its leaf burst still arrived left the rest uncounted. A 256-page PRP walk that faults on its first leaf entry, with the fabric answering after 8 cycles, counted 6 of its 32 beats.
     - Minor
     - The pulse comes from the walker's R head on every leaf beat that it takes, discarded beats included (Oxbow-PLB Specification, section 13, the eighth change).
     - Bench run errors (that walk, LEAF_BEATS read over the ring, 32 required), and in every run LEAF_BEATS against the leaf beats that the bench's fabric handed over
     - Fixed in release 2.3. On release 2.2 the errors run reads 6, and the end-of-run check fails in the errors, reuse, reset_ring and backpressure runs. Open in releases 2.2 and earlier and in the 875 MHz grade
   * - V12
     - HOLD_TIMEOUTS counted every expiring hold entry, while the entry is marked timed out only in the last branch of its update. An expiry in the cycle in which the entry resumed for its recheck was counted and not marked, so the burst held again and was counted twice. One burst of a FREE slot at HOLD_TIMEOUT 1 added 2.
     - Minor
     - The pulse counts only an expiry that marks its entry.
     - Bench run holds: one burst at HOLD_TIMEOUT 1 and 2 at four offsets, two bursts at eight spacings, three bursts of 4, 4 and 8 beats held at 1 and 2, and three bursts released by a smaller value written while they waited, each required to add one per burst
     - Fixed in release 2.3. On release 2.2 the cases at HOLD_TIMEOUT 1 add 2 a burst, and the two- and three-burst cases add 3 or 4 for two and 4 for three. A lone burst at HOLD_TIMEOUT 2 and the release by a smaller value add one per burst on release 2.2 too, so those two cases do not show the fault. Open in releases 2.2 and earlier and in the 875 MHz grade
   * - V13
     - A burst left the AR queue only when its last beat had passed the check, so one idle cycle followed every burst from the queue, and bursts of n beats gave n / (n + 1) of the port's rate (500 read beats per 1,000 cycles for one-beat bursts, 888 for 8-beat), against the 900 of Oxbow-PLB Specification, section 1.4. Held bursts of one ID lost two cycles between them.
     - Serious
     - The sequencer starts the next burst in the cycle in which the last beat ahead of it is at the check, and cancels it if that beat holds, whatever its ID (Oxbow-PLB Specification, section 6.5). The protocol models take the rule with the cancellation as a switch.
     - Bench run workload (bursts of 1 to 32 beats, and one-beat bursts of one ID, at least 900 each, ``short_read_beats_per_kcycle``), the read-path unit bench (``make unit-read``), and the protocol model check
     - Fixed in release 2.3, with 1000 beats per 1,000 cycles in every case. On release 2.2 the workload run gives 500, 666, 800, 888, 941 and 969 and fails. The models pass, and without the cancellation bursts of one ID leave out of order (Oxbow-PLB Protocol Model Check). Open in releases 2.2 and earlier and in the 875 MHz grade
   * - V14
     - While the walker wrote a slot, a burst held on that slot was rechecked on every move of the fill pointer, so it was issued, held and cancelled again and again, taking the issue stage and a macro read each time, and a burst that held at its first check held once more on entering the hold table. With drives reading each list ahead of the walker beside reads of finished lists, the workload run gave 836 leaf and 665 read beats per 1,000 cycles at worst, against the 900 of Oxbow-PLB Specification, section 1.4.
     - Serious
     - A held burst is woken only by an open or state change of its slot, a written line that passes its next line, the end of its last older burst or its time-out, and takes the events of the cycle of its hold result. A burst of at most eight beats whose first line would hold enters the hold table from the AR register without a check (Oxbow-PLB Specification, sections 6.3, 6.5 and 13). The protocol models take the rules with each as a switch.
     - Bench run workload (early-read phase, eight cases, ``early_leaf_beats_per_kcycle`` and ``early_read_beats_per_kcycle`` at least 900), the sign-off fault of release 2.3's read path, the burst-gap probe (``make burst-gaps``) and the protocol model check
     - Fixed in release 2.4, with 958 leaf and 999 read beats per 1,000 cycles at worst. On release 2.3 the workload run fails in three cases (Oxbow-PLB Early Reads of Lists Being Written). The models pass, and without the wake in the cycle of a hold result or by a line event a held burst is left waiting after the event that should release it. Open in releases 2.3 and earlier and in the 875 MHz grade
   * - S1
     - A command that waited in the intake for a context left its slot DONE, so a read accepted after the command handshake was served the old list.
     - Serious
     - A command is admitted only with a reserved ticket and a free walk context, and its slot opens on the edge after the handshake.
     - Bench runs reuse (a read right after the command handshake) and backpressure
     - Fixed. Both runs pass
   * - S2
     - Beat k of a burst was held while beat k + 1 of the same ID was already in the pipeline, so the later line was returned first.
     - Serious
     - A held beat cancels every younger beat of its ID in the pipeline, and the burst restarts from it.
     - Bench run holds, and the protocol model check
     - Fixed. The model check passes (``make model`` at commit 02a20cb), and without the rule beats leave out of address order. The holds run passes
   * - S3
     - A burst whose slot changed while it moved into the hold table, or whose walk ended with nothing written, was never checked again and waited for ever.
     - Serious
     - A held burst is rechecked on entry, on any change of its slot's fill, state or use count, and when an older burst of its ID ends.
     - Bench run holds, and the protocol model check
     - Fixed. The model check passes (``make model`` at commit 02a20cb), and without the recheck on entry or when an older burst ends a held burst deadlocks. The holds run passes
   * - S4
     - A context whose fill permission was set again after an invalidate installed a level-3 entry that it had read before the invalidate, so later walks used the old table.
     - Serious
     - The fill permission is set only when a context is allocated to a new command, and it is cleared in every context when a sweep starts.
     - Bench run invalidate (table changed, later walks checked), and the unit bench of intake, walker and walk cache
     - Fixed. The invalidate run passes, and the unit bench passes in both simulators and from a random start state

3 Cases of the seventh change
=============================

The fix of V7 (Oxbow-PLB Specification, section 13, the seventh change) was reviewed by working cases through the patched RTL, apart from its design. The cases and the basis of each result are given in the following table. A review bench of the list memory, scoreboard and inbound, run in the four-state simulator outside the repository (142 scenarios, 2,601 beats, no line of a later list on the patched RTL and 498 on release 2.1's), gave the results marked so. It is not kept, and the committed tests named in the table cover the same cases except where the table says otherwise. No fault of the rule, and no changed outcome of a read already specified, was found. The two side findings are V9 and V10.

==== ========================================================= ====================================================================
Case Situation                                                 Result and basis
==== ========================================================= ====================================================================
1    A slot opened at the AR handshake edge, in the cycle      Holds. The count is taken in the cycle after the handshake, and
     its count is taken, and in each cycle of the issue        every record and stage ORs in the wrap of that cycle. The patched
     stages, the open being the wrap or not                    unit bench places the wrap at each edge from the handshake to +16
2    The hold table full, a read behind a held burst of its    Holds. The patched unit bench holds reads in the hold table, at
     ID, moves between queue, table, candidate and issue       allocation, in the candidate and at its selection. The full table
                                                               rests on the review bench and on reading
3    HOLD_TIMEOUT ending a hold                                A timed-out beat is forced to SLVERR without a check, so the flag
                                                               does not matter. The review bench met it; the held-read test keeps
                                                               HOLD_TIMEOUT at 65,535 and checks that no hold timed out
4    FIXED and INCR bursts, later beats after a wrap           Holds. FIXED bursts and lines past 31 are forced. The patched unit
                                                               bench checks the later beats of 12- and 16-beat INCR bursts
5    A core reset and a ring reset in the middle of a hold     Holds. A core reset clears every record's valid bit and the counts,
                                                               and each flag is written when its record is made (review bench).
                                                               The ring reset does not reach the inbound unit (reading)
6    Scan shift and capture                                    The patch gave the flags as plain flip-flops, so the ECO stage
                                                               makes them scan flip-flops and stitches them into chains (V9). In
                                                               capture they are ordinary registers of ``clk_core``
7    Flags of empty queue places, X after power-up             Holds. A flag is read only with a valid record, and every flag is
                                                               written when its record is made (reading, and the four-state runs)
==== ========================================================= ====================================================================
