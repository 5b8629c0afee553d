===================================
Oxbow-PLB Counters and Short Bursts
===================================

1 Faults
========

Release 2.2 showed three faults at its ports, each on legal input. LEAF_BEATS left out the leaf beats that the walker takes and discards after a walk has ended. HOLD_TIMEOUTS counted a burst twice when its hold entry expired in the cycle in which it resumed for a recheck. One idle cycle followed every burst from the AR queue, so short bursts returned well under one beat a cycle. The mend is the eighth RTL change (Oxbow-PLB Specification, section 13), and the findings are V11 to V13 of Oxbow-PLB Design Review.

2 Tests on release 2.2
======================

Each test was written into the top-level testbench from Oxbow-PLB Interface, sections 4, 7 and 9, and Specification, section 1.4. The testbench of commit 0a9d5a7 was run on release 2.2's RTL (rtl/ of commit 312f035) in Verilator (``make bench-verilator`` with that RTL in the design description), and six runs fail: workload, errors, reuse, holds, reset_ring and backpressure. The other six pass. Some of the lines are these.

::

   BENCH FAIL [errors] core cycle 636, 636075: LEAF_BEATS reads 6 after a walk that faulted on the first of 32 leaf beats, expected 32
   BENCH FAIL [backpressure] core cycle 13956, 13956510: register LEAF_BEATS at the end of the run reads 00000c32, expected 00000cbf
   BENCH FAIL [holds] core cycle 748, 748450: HOLD_TIMEOUTS rose by 2 for one burst of slot 8 at HOLD_TIMEOUT 1, AR at cycle offset 0, expected 1
   BENCH FAIL [holds] core cycle 2580, 2580450: HOLD_TIMEOUTS rose by 4 for bursts of 4, 4 and 8 beats at HOLD_TIMEOUT 1, expected 3
   workload: 1-beat bursts, IDs 0 to 7 in turn: 2500 read beats in 5000 cycles, 500 per 1,000 cycles
   BENCH FAIL [workload] core cycle 33652, 33652800: 1-beat bursts of finished lists (IDs 0 to 7 in turn) gave 500 read beats per 1,000 cycles, below 900

The results on release 2.2 and on the mended RTL are given in the following table.

================================================================ ============================ ================
Test (run)                                                       Release 2.2                  Mended RTL
================================================================ ============================ ================
LEAF_BEATS after a walk that faults on its first leaf entry      6 of 32                      32
(errors)
LEAF_BEATS against the fabric's leaf beats at the end of a run   short in errors, reuse,      equal in all
                                                                 reset_ring and backpressure  twelve runs
One burst of a FREE slot at HOLD_TIMEOUT 1, four AR offsets      +2 at every offset           +1
(holds)
One burst at HOLD_TIMEOUT 2, four AR offsets                     +1                           +1
Two bursts at 0 to 7 cycles apart, HOLD_TIMEOUT 1 and 2          +3 or +4                     +2
Bursts of 4, 4 and 8 beats held at HOLD_TIMEOUT 1 and 2          +4                           +3
The same bursts held under 1,000, released by writing 16         +3                           +3
Bursts of 1, 2, 4, 8, 16 and 32 beats, IDs 0 to 7 in turn        500, 666, 800, 888, 941, 969 1000 each
(workload, read beats per 1,000 cycles)
One-beat bursts of one ID                                        500                          1000
================================================================ ============================ ================

Two HOLD_TIMEOUTS cases do not fail on release 2.2: a lone burst at HOLD_TIMEOUT 2 and the release by a smaller value. 1,080 variants of the second (values, waits, slots, IDs, spacing) in a copy of the bench all added one per burst there, so the counts of the fault report for those inputs were not met in this bench. The fault shows in the cases with several bursts, which are kept. The end-of-run LEAF_BEATS check counts against the bench's own record of the beats that its fabric handed over.

3 Mend
======

LEAF_BEATS now comes from the walker's R head, on every leaf beat that it takes (``head_take`` with a leaf context). HOLD_TIMEOUTS counts only an expiry that marks its entry, so a resume that pre-empts the mark leaves the count to the later cycle that marks it. Every other counter pulse of the Interface, section 7, was followed from its source to the register file (COMMANDS, ERRORS, LAST_ERROR, READ_BEATS, READ_ERRORS), and none of them can be raised for an update that is not taken.

The sequencer starts the following burst in the cycle in which a last beat is at the check (Specification, section 6.5). The burst behind the queue head, a hold entry that waits only for the burst at the check, and a head held up only by that burst are each selected from registered state, and the start is cancelled if the beat at the check holds. The check result therefore only gates the valid, as the older cancellation did. The older-burst count of a hold entry moved out of the entry's update branches, because a follower resumes in the cycle in which its older burst ends and the resume branch dropped the decrement. With that decrement dropped, the read-path unit bench hangs, and the cycle model deadlocks in 8 edges.

The read-path unit bench (``make unit-read``) gained sustained runs of 1- to 8-beat bursts with IDs in turn and of one ID, held last beats with the next burst offered, with the hold table free and full, held bursts of one ID released in turn, and 60 rounds of random short bursts into lists being written. The figures are given in the following table. Each new case fails on release 2.2's inbound unit.

==================================================================== =================== ==========
Unit case                                                            Release 2.2         Mended RTL
==================================================================== =================== ==========
Beats per 1,000 cycles, 1-, 2-, 4-, 8-beat bursts, IDs in turn       500, 666, 800, 889  1000 each
Beats per 1,000 cycles, 1- and 2-beat bursts of one ID               500, 666            1000 each
Idle cycles between four held bursts of one ID                       6                   0
Idle cycles, queue head behind a held burst of its ID, table full    1                   0
Starts behind a last beat at the check in the random case            0                   351 from the queue, 147 from the table, 8 cancelled
==================================================================== =================== ==========

The protocol models (``make model``) take the new rule with the cancellation behind the queue head, the cancellation of a waiting hold entry and the decrement at a start as switches, and each fails when switched off (Oxbow-PLB Protocol Model Check). Two covers show that the starts happen. The model of a third burst did not finish in 15 minutes, so the blocking of the next burst by a hold entry of its ID and the full table with a start behind the held head are in the model but not reached.

4 Layout
========

The three changes were laid out as a new run from rtl/, which since commit 312f035 holds release 2.2's RTL with the patch of eco/ applied, and not as a second ECO on release 2.2's database. The start of release 2.2's ECO is itself a rebuild of release 2.1, and a second patch would have left the layout two patches away from rtl/. The change to the sequencer also rewrites the select logic of the path into the check, which an ECO with every base cell locked would have had to close around the old placement. The flow, its scripts and the floorplan are those of release 2.1, so the pins, the outline and the LEF abstract are unchanged.

A trial of the flow on 312f035 (release 2.2's RTL as a new run) ended with +35.2 ps of setup at the slow corner and +7.6 ps of hold at the fast corner in the flow's final report, and its whole sign-off passed every check but two: the Liberty abstracts differed from release 2.2's committed ones, and the fixed-phase fault still patched eco/design.json, which the configuration no longer read (fixed in 8be5fd3). The flow on the mended RTL gave the figures of the following table (flow's final report, ``make eco`` at 4 threads, 4 minutes).

================================== ======================= =======================
Figure                             Trial on 312f035        Mended RTL (9f9949e)
================================== ======================= =======================
Setup WNS, slow corner, flow       +35.2 ps                +40.4 ps
Hold WNS, fast corner, flow        +7.6 ps                 +8.5 ps
Setup, sign-off                    +43.1 ps                +50.3 ps (release run)
Hold, sign-off                     +6.8 ps                 +8.0 ps (release run)
Synthesis cells (estimate slack)   69,824 (+41 ps)         70,214 (+37 ps)
================================== ======================= =======================

The sign-off figures of the release are in Oxbow-PLB Release 2.3.

5 Not checked
=============

The proofs of the use-count mutants read rtl/, whose inbound unit has changed, and are recorded with their run in Oxbow-PLB Proofs of the Use-Count Mutants. The protocol models leave out a third burst, AR flow control, bursts over two beats and the priority among hold entries.
