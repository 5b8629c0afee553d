============================================
Oxbow-PLB Early Reads of Lists Being Written
============================================

1 Fault
=======

Release 2.3 lost read and leaf beats when drives read a list ahead of the walker that was writing it. The block returned nothing for the held read itself, as it must, but the held read kept taking the issue stage and the list memory from every other burst while its slot filled. The requirements ask for one 64-byte beat a cycle to the drives and the walker at once, except on a group conflict, and Oxbow-PLB Specification, sections 1.4 and 5.3, measure that as at least 900 leaf and 900 read beats per 1,000 cycles while early reads of every list are held. The mend is the ninth RTL change (Oxbow-PLB Specification, section 13), and the finding is V14 of Oxbow-PLB Design Review.

2 Test
======

The workload run of the testbench has an early-read phase after its short bursts. PRP commands for 256-page buffers run back to back on slots 0 to 7, with two commands always waiting on ``cmd_``. Each slot reuses a 2 MB region of its own, so the walk cache stays warm, and the fabric answers every table read 60 cycles after its AR handshake with its beats back to back. Slots 8 to 15 hold finished lists of 32 lines, and the drives keep four 8-beat INCR reads of them, IDs 0 to 3, waiting on ``lst_`` besides those accepted. As soon as a command is handshaken, its drive sends its early reads ahead of the waiting reads, with IDs of its own, and never keeps more than 16 early bursts outstanding to unfinished lists. A slot is opened again once its status has been taken and its early reads have ended. Each of the eight cases in the following table runs 1,000 cycles and is then counted over 4,000. Every read is checked for data and response as in the rest of the run.

The run fails on any case below 900 leaf or 900 read beats per 1,000 cycles, and on a case with early reads in which no early burst was accepted before the leaf beat of its first line. It reports the lowest of each as ``early_leaf_beats_per_kcycle`` and ``early_read_beats_per_kcycle``, which sign-off holds to at least 900. The sign-off fault table applies ``tests/faults/read_path_2_3.patch``, which restores release 2.3's scoreboard, inbound and their wiring, and requires the workload run to fail on it in every whole run.

3 Cause
=======

The counts of the following table were taken in the simulator, with a line added to a copy of the inbound that printed every beat held at the check, on release 2.3's RTL and on release 2.4's (runs early_trial_holds_2_3 and early_trial_holds_2_4, seed 1, in the 4,000 counted cycles of each case).

============================================================== =============== ===============
Case                                                           Holds, 2.3      Holds, 2.4
============================================================== =============== ===============
Last line of every list (122 early reads)                      653             0
Last four lines of every list (124 early reads)                671             0
Four 8-beat bursts of four IDs, every list allowed             407             0
Four 8-beat bursts of four IDs, every fourth list              201             0
Last four lines of every fourth list                           148             0
One 32-beat burst, every list                                  0               2
Four 8-beat bursts of one ID, every list allowed               108             0
============================================================== =============== ===============

On release 2.3 about five holds came for each one-line early read. A waiting hold entry set its recheck flag on every ``slot_changed`` pulse of its slot, and the scoreboard gave that pulse on every move of the fill pointer, so on nearly every line written. The entry then took the issue stage ahead of the AR queue, read the macro, held at the check and cancelled the beat behind it, and the rehold set the flag again when the slot changed at the edge of its check. A burst that held at its first check also entered the table with its flag set and held once more. The macro reads of these rechecks took groups from the writer, which is why the leaf rate fell with one-line reads.

4 Mend
======

The scoreboard gives a slot event for an open or a change of state, and two line events a cycle, each with the slot's new count of written lines. A held burst is woken only by a slot event of its slot, a line event whose count passes its next line, the end of the last older burst of its ID or its time-out. A burst whose check holds, and the head that waits on a full table, take the events of the cycle in which the hold result arrives. A burst in the AR register whose first line would hold enters the hold table directly when it has at most eight beats, at least two bursts are queued, none of its ID is queued, the table has a free entry and no other burst enters it in that cycle (Oxbow-PLB Specification, sections 6.3 and 6.5). Both protocol models take the rules, with each rule that correctness needs as a switch that fails when turned off (Oxbow-PLB Protocol Model Check), and the burst-gap probe finds no recheck that holds again after a wake event (Oxbow-PLB Idle Cycles Between List Bursts, section 6).

Three forms of the direct entry were run on copies of rtl/ at commit 772ebeb with seeds 1 to 3, each differing from it in one term of ``alloc_from_register``: no direct entry (run early_trial_no_direct), direct entry at every burst length (run early_trial_all_lengths, the first form of the mend) and the released limit of eight beats. The lowest figures over the three seeds are given in the following table as leaf and read beats per 1,000 cycles.

============================================================== =============== =============== ===============
Case                                                           No direct entry All lengths     Eight beats
============================================================== =============== =============== ===============
Last line of every list                                        969 / 939       969 / 1000      969 / 1000
Last four lines of every list                                  1000 / 937      1000 / 1000     1000 / 1000
Four 8-beat bursts of four IDs, every list allowed             1000 / 896      1000 / 1000     1000 / 1000
Four 8-beat bursts of four IDs, every fourth list              1000 / 944      1000 / 1000     1000 / 1000
Last four lines of every fourth list                           1000 / 984      1000 / 1000     1000 / 1000
One 32-beat burst, every list                                  949 / 999       896 / 1000      951 / 999
Four 8-beat bursts of one ID, every list allowed               1000 / 932      1000 / 1000     1000 / 1000
============================================================== =============== =============== ===============

Without a direct entry, every early burst still took two idle cycles at its first check, and four 8-beat bursts of every other list fell to 896 read beats on two seeds. With a direct entry at every length, whole-list bursts lost leaf beats. No beat was held in that case, and the read port stayed busy, but every queue place that a woken 32-beat burst gave up was taken by a waiting read of a finished list, so the early reads of later lists were accepted later, and slots waited longer for their reads to end (from the end of an early read to the next early read of its slot, 98.5 cycles on average against 58.2 on release 2.3, seed 1). A limit at 16 or 31 beats gave the same figures as eight over the three seeds. Eight was taken because the two idle cycles of a first check are small beside a longer burst. A trial that counted the waiting direct entries against the AR queue's free places instead gave 1000 leaf beats in the whole-list case but 895 read beats with four 8-beat bursts, and was dropped.

5 Results
=========

The figures of the workload run (``make bench``, commit 772ebeb onwards, seed 1) are given in the following table as leaf and read beats per 1,000 cycles, against the testbench on release 2.3's RTL.

============================================================== =============== ===============
Case                                                           Release 2.3     Release 2.4
============================================================== =============== ===============
No early reads                                                 1000 / 1000     1000 / 1000
Last line of every list                                        836 / 810       969 / 1000
Last four lines of every list                                  1000 / 665      1000 / 1000
Four 8-beat bursts of four IDs, every list allowed             1000 / 795      1000 / 1000
Four 8-beat bursts of four IDs, every fourth list              1000 / 900      1000 / 1000
Last four lines of every fourth list                           1000 / 926      1000 / 1000
One 32-beat burst, every list                                  946 / 1000      958 / 999
Four 8-beat bursts of one ID, every list allowed               1000 / 932      1000 / 1000
============================================================== =============== ===============

Both simulators give the same figures. On release 2.3 the run fails in the cases with one-line, four-line and every allowed 8-beat early read. All twelve bench runs pass on release 2.4's RTL in both simulators, and the read-path unit bench passes, on its own check and failing on release 2.1's.

6 Limits
========

- Each case measures one steady pattern with one seed in the bench. The window of 4,000 cycles moved every case by at most 15 beats per 1,000 against 8,000 and 12,000 cycles and seed 2 on release 2.3's RTL. The fabric returns no jitter and interleaves no table beats, and ``lst_rready`` stays high.
- The eight-beat limit was chosen on this workload alone. The whole-list case keeps 51 leaf beats per 1,000 cycles of margin, and no other burst length between 9 and 31 beats was measured.
- The last line of every list loses 31 leaf beats per 1,000 cycles with or without the direct entry. Its cause was not traced.
- Nothing checks that the hold table stays below its limit in the phase, and the burst-gap probe, not the bench, gives the idle cycles of Oxbow-PLB Interface, section 5.4.
