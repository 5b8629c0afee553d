==========================================
Oxbow-PLB Idle Cycles Between List Bursts
==========================================

1 Question
==========

Release 2.3's documents said that the next list burst follows the last beat of the one ahead without an idle cycle. A one-beat burst of another ID that leaves between a burst of the hold table and the follower that waited for it leaves one idle cycle, on legal input. This record gives the runs that looked for every other case in which the RTL leaves an idle cycle between bursts whose lines pass the check, and what they found. Sections 2 to 5 ran on release 2.3's RTL, for which no RTL, test or layout changed. Section 6 repeats the runs on release 2.4's RTL, which rechecks a held burst only on an event that can release it and moves a new burst whose first line is unwritten straight into the hold table, and gives the cases that Oxbow-PLB Interface, section 5.4, now lists. Sections 2 to 5 ran on release 2.3's RTL. Section 6 gives the runs on the RTL with wake events and direct entry.

2 Probe
=======

``runs/burst_gaps/burst_gaps_tb.sv`` runs the list memory, the scoreboard and the inbound of rtl/ (release 2.3's RTL, commit 0a9d5a7, unchanged since) with ``lst_rready`` high throughout. In every cycle it asks whether a burst could start: a burst that is handshaken, whose older bursts of its ID have all passed their last beat (the one at the check in that cycle included), and whose next line would pass the check (OKAY, or SLVERR for a line past 31, a bad burst type or a later open). A cycle in which one could and no beat passes the check one edge later is a lost cycle, and the probe puts it in the first class that explains it, in this order:

================== ==========================================================================================
Class              Rule (signals of the inbound)
================== ==========================================================================================
hold_at_check      A beat at the check holds in that cycle, so the beat started behind it stops
held_beat          The beat issued in that cycle holds at its check one edge later
after_hold         A hold one cycle earlier stopped the beat that the picked hold entry was to follow
table_full         The hold table is full (Oxbow-PLB Interface, section 5.4, last paragraph)
just_readable      Every burst that could start became readable less than four cycles earlier
queue_move         The queue head, or the burst behind a last beat of the AR queue, must first move into
                   the hold table for an older burst of its ID
one_beat_between   One cycle earlier a one-beat burst of another ID was taken from the hold table behind a
                   hold entry's last beat at the check
late_move          The queue head moved into the hold table one or two cycles earlier
unclassified       None of the above
================== ==========================================================================================

The probe stops with an error when a beat passes that matches no open burst, or when bursts stay open for 50,000 cycles. ``make burst-gaps`` runs the report's case (mode 0), five directed cases (modes 2 to 6) and the random sweep (mode 1) with seeds 1 to 4, and fails if a lost cycle is unclassified; it is not part of ``make test``.

The sweep runs 144 settings, four episodes each: 2, 4, 8 or 16 IDs, bursts of 1 to 1, 2, 4 or 8 beats, 0, 2 or 5 idle cycles at most before each written line, and 1, 2 or 4 slots filling while slots 8 to 15 hold finished lists. Each episode hands over 200 ARs with 0 to 6 cycles between them: half read the filling slots, most of them ahead of the writer, 3% read a FREE slot at HOLD_TIMEOUT 12, 5% run past line 31 and 4% are not INCR.

Bad input: ``make burst-gaps-bad`` runs the sweep with seed 1 on a copy of rtl/ patched with ``runs/burst_gaps/no_next_start.patch``, which starts no burst behind a last beat of the AR queue (release 2.2's idle cycle after every queue burst). The probe reported 83,868 unclassified lost cycles there, and the target passes only if it reports some.

3 Results
=========

Run: ``make -j 8 burst-gaps`` and ``make burst-gaps-bad`` on 2026-12-28, with the RTL of commit 0a9d5a7; the log excerpts are in ``build/burst_gaps/summary.txt``.

The random sweep (four seeds, 1,092,860 beats passed the check) left no lost cycle unclassified:

================== ============
Class              Lost cycles
================== ============
hold_at_check      80,818
held_beat          70,276
after_hold         12,002
table_full         15,831
just_readable      285
queue_move         15,591
one_beat_between   10
late_move          107
unclassified       0
================== ============

The directed cases give the size of each case on ``lst_`` (IDs in order of the beats, idle cycles in brackets):

- Mode 0, the report's input: ``... 85 85L 86L (1 idle) 85 85L ...``, one idle cycle, class one_beat_between, and two cycles of just_readable when line 0 of slot 4 is written.
- Mode 2, late move: a burst of ID 1 waits in the hold table for its line and resumes after the write; a two-beat burst of ID 1 of a finished list is handshaken 0 to 7 cycles after the write starts. For a waiting burst of 1, 2 and 3 beats, the offsets 2, 3 and 4 give two idle cycles between the bursts, and the offsets one below and one above give none. From offset 5, 6 and 7 on the idle cycles grow by one an offset, because the AR comes later.
- Mode 3, queue move behind a burst of the AR queue: a burst of ID 0 of 8 or 16 beats, then 1, 2 or 3 bursts of ID 1 that wait behind a held burst of ID 1, then a burst of ID 2. Between the bursts of ID 0 and 2: 2, 3 and 4 idle cycles, n + 1 for n bursts that move.
- Mode 4, queue move behind a burst of the hold table: the same with an 8-beat burst of ID 0 streaming from the hold table, handshaken 0 to 11 cycles after its line is written. No idle cycle until the AR of ID 2 comes too late (offset 10 with one burst that moves, 9 with two).
- Mode 5, a burst of the AR queue that holds: a burst of ID 0, then a burst of ID 1 whose line is not written, then bursts of ID 2 and 3. Two idle cycles between the bursts of ID 0 and 2 (the held beat and the stopped beat behind it), and one (one-beat held burst) or two (two-beat) between the bursts of ID 2 and 3, at the held burst's recheck on entering the hold table.
- Mode 6, rechecks: a burst of ID 1 waits for line 20 of slot 4 while lines 0 to 19 are written and forty 4-beat bursts of finished lists stream. With 2 to 8 cycles between the writes, the one-beat waiting burst cost 11 to 20 idle cycles in 160 beats and the two-beat burst 20 to 40, about one and two a write; with back-to-back writes 4 and 8.

The classes after_hold (a follower whose beat a hold stopped) and just_readable (at most four cycles after a line becomes readable) appeared in the sweep only.

4 Outcome
=========

Every idle cycle found between bursts whose lines pass the check comes from a hold or from the hold table, in five cases besides the full table: the report's one-beat burst between a follower and its older burst (1 cycle), the late move of a queue head into the hold table (2 cycles), queue bursts that move into the hold table (n + 1 cycles behind a burst of the AR queue, none while a burst of the hold table streams), held checks (2 at a first check, 1 or 2 at the recheck on entry, 1 to 3 at each later recheck), and the resume of a burst whose line is written (at most 4 cycles after the line becomes readable). Bursts of finished lists with no hold and an empty hold table showed none. Oxbow-PLB Interface, section 5.4 states them; Oxbow-PLB Specification, sections 1.4 and 6.5, and Oxbow-PLB Integration Notes, section 1, point to it.

5 Limits and weaknesses
=======================

- The probe runs the three read-path units, not the whole block, and only with ``lst_rready`` high. The sweep is random with four seeds, so a case that it did not reach may exist; the classes are rules on the inbound's signals, checked by hand on printed cycles of each class, not a proof.
- The probe counts an issue cycle as lost only when some burst could start; cycles before an AR is handshaken are not counted, and the first-data latency of section 5.4 was not measured again.
- A first draft of the probe waited on ``line_ready`` in the time step in which it set a new ``line_index``. ``line_ready`` follows ``line_index`` through a continuous assignment and had not caught up, so with back-to-back lines and one group's queue full the draft lost and repeated lines, and the slot never turned DONE (seen as a hang at HOLD_TIMEOUT 12 with no writer gap). The probe now waits on the group queue's state. The writer of the read-path unit bench (tb/unit/plb_read_path_tb.sv, write_lines) waits the same way as the draft did and can meet the same race with back-to-back lines; it passes with its seed, and it was not changed in this change.

6 The RTL with wake events and direct entry
===========================================

6.1 Change
----------

This section ran on the RTL with wake events and direct entry (commit 772ebeb, release 2.4's RTL). The scoreboard announces, one cycle after the change, a slot event (an open or a change of state) and up to two line events a cycle, each with the slot's new line count. A held burst whose next line is L is rechecked only after a slot event of its slot, a line event of its slot with a line count above L, the end of the last older burst of its ID, or its time-out. A burst that holds at its check takes its recheck flag from the events of the cycle in which the hold result arrives, and so does the head of the AR queue that waits while the hold table is full. A burst in the AR register whose first line would hold moves straight into the hold table, without taking the issue stage, when at least two queue places are taken, no queue burst has its ID, the table is not full, no other burst enters the table in that cycle, its burst type is good and it has at most eight beats. The sweep's bursts have at most eight beats, so the last condition decides nothing in it. Otherwise it enters the AR queue as before.

6.2 Probe
---------

The probe was rewired to the new ports, and its rule for a burst that could start is the one of section 2. The three classes of section 2 that named a hold (hold_at_check, held_beat and after_hold) rested on the recheck rules that changed, so a lost cycle in one of those three places is now put in the class of the check that held. The burst's own record gives that class: a hold at the line at which the burst held before is a recheck, and a burst that has passed beats and holds at a new line has reached a line not yet written. The remaining classes and their order are those of section 2.

================== ==========================================================================================
Class              Rule
================== ==========================================================================================
first_check        The hold is the first check of a burst of the AR queue
older_end_check    The hold is a check from the hold table after an older burst of the burst's ID ended (since
                   its AR handshake, or since it last held)
unwritten_line     The held burst has passed beats and holds at a line at which it had not held before
woken_hold         The hold is a recheck from the hold table with no older burst of its ID ended since the burst
                   last held, so a wake event came without the line being written
full_table_check   The head of the AR queue, held before at this line, is checked again while or after the
                   table is full
table_full ...     As in section 2 (table_full, just_readable, queue_move, one_beat_between, late_move,
                   unclassified)
================== ==========================================================================================

For every hold the probe also counts the start that it stopped and the lost cycles charged to it, and for every burst in the AR register the reason why it did or did not move straight into the hold table. It times the resume of every held burst from the first cycle in which its line passes the check of Oxbow-PLB Interface, section 5.3, to the cycle in which its beat passes the check, where no other beat passed in between. ``make burst-gaps`` fails on an unclassified lost cycle and on any woken_hold hold. Three directed cases were added: mode 7 (a resumed burst that reaches lines not yet written), mode 8 (a burst that moved straight into the hold table behind a held burst of its ID and holds on its own line when that burst ends) and mode 9 (a held burst behind two queue bursts, with another ID or with its own ID ahead of it).

The rules were checked by hand on printed cycles (``+show_class`` and ``+show_delay``) of seed 1, at least one example of every class except woken_hold, which did not occur. A first_check example is a burst of a FREE slot taken from the AR register behind a last beat while the queue held one burst, whose hold at cycle 526 stopped the start behind it. An unwritten_line example is a burst that resumed at line 21 of slot 0 after a line event with count 22 and held at line 22, with a line event of count 23 in the cycle of the hold result, which set its recheck flag.

6.3 Bad inputs
--------------

``make burst-gaps-bad`` runs the sweep with seed 1 on two patched copies of rtl/. With ``runs/burst_gaps/no_next_start.patch``, whose context lines were renewed for the new RTL and whose change is unchanged, the probe reported 85,389 unclassified lost cycles. With ``runs/burst_gaps/wake_any_line.patch``, which wakes a held burst on every line written to its slot whatever the line count, it reported 26,123 woken_hold lost cycles in 20,523 woken_hold holds and none unclassified, and the woken_hold test of ``make burst-gaps`` fails on that log. The target passes only if both are seen.

6.4 Results
-----------

Run: ``make -j 4 burst-gaps`` and ``make burst-gaps-bad`` on 2026-12-28 on the RTL with wake events and direct entry, first without the eight-beat condition and again on commit 772ebeb, where every line of the summary was the same. The random sweep (four seeds, 1,092,860 beats passed the check, the same stimulus as section 3) left no lost cycle unclassified and gave no woken_hold hold. The lost cycles by class are given in the following table.

================== ============
Class              Lost cycles
================== ============
first_check        20,452
older_end_check    5,384
unwritten_line     14,151
woken_hold         0
full_table_check   745
table_full         63,257
just_readable      3,060
queue_move         23,044
one_beat_between   14
late_move          145
unclassified       0
================== ============

The holds of the sweep are given by class in the following table, with the starts of other bursts that they stopped and the number of holds that cost 0, 1, 2 or 3 lost cycles. No hold cost more than three.

================== ======= ======== ======= ======= ======= =======
Class              Holds   Stopped  0       1       2       3
================== ======= ======== ======= ======= ======= =======
first_check        17,117  14,003   6,230   3,169   5,871   1,847
older_end_check    4,251   3,408    1,418   572     1,971   290
unwritten_line     8,153   6,908    1,371   1,039   4,117   1,626
woken_hold         0       0        0       0       0       0
full_table_check   386     282      52      41      175     118
================== ======= ======== ======= ======= ======= =======

Seed 1 printed these lines for its holds, the full table and the resumes (``build/burst_gaps/summary.txt``):

.. code-block:: text

   holds: kind              holds  stopped  lost by place (hold at check, held beat, after hold)  holds by lost cycles 0 1 2 3 4 5 6 7+
   holds:   first_check         4399     3591    2595   1960    738    1580 820 1524 475 0 0 0 0
   holds:   older_end_check     1067      858     568    663    109    354 147 505 61 0 0 0 0
   holds:   unwritten_line      2071     1745    1460   1569    545    353 282 1016 420 0 0 0 0
   holds:   woken_hold             0        0       0      0      0    0 0 0 0 0 0 0 0
   holds:   full_table_check      97       65      71     77     33    16 11 40 30 0 0 0 0
   table full: 49550 cycles, 17764 lost cycles in them, any class

Of 460,800 bursts in the AR register, 7,621 moved straight into the hold table and 419,650 passed the pre-check. Every one of the 17,117 first_check holds was of a burst that the pre-check had found would hold. They entered the AR queue because fewer than two queue places were taken (9,527), a queue burst had their ID (6,106), another burst entered the table in that cycle (926) or the table was full (558).

Where no other beat passed in between, the beat of a held burst passed the check 3 cycles after its line became readable in 8,147 resumes, so it was issued 2 cycles after. 122 resumes of a queue head that waited on a full table took 2 cycles, 163 took 4, because another burst's beat took the issue stage and held, and 2 took 1. 12,327 resumes had other beats passing in between and were not timed.

The directed cases give the following sizes on ``lst_`` (IDs in order of the beats, idle cycles in brackets):

- Modes 0, 2, 3 and 4 give the beats and idle cycles of section 3: one idle cycle for the report's case, two for the late move at offsets 2, 3 and 4, n + 1 for n queue bursts that move behind a burst of the AR queue, and none behind a burst of the hold table until the AR comes too late.
- Mode 5, a burst of the AR queue that holds while the queue holds one burst: ``0L (2 idle) 2 2L 3 3L`` for one and two beats. The two idle cycles of the first check remain. The idle cycles at the recheck on entry are gone.
- Mode 6, rechecks while the walker writes lines 0 to 19 of the waiting burst's slot: no idle cycle in 160 beats, for every write gap and both burst lengths, where release 2.3 gave 4 to 40.
- Mode 7, a resumed burst that reaches lines not yet written: 0, 1, 3 or 5 idle cycles in 160 streaming beats for 2 and 4 beats and write gaps of 0 to 16 cycles. Seven of its 14 unwritten_line holds cost one cycle and seven cost two.
- Mode 8, a one-beat burst that moved straight into the hold table behind its older burst of ID 1 and holds on its own line when that burst ends: ``1L (1 idle) 2 ...`` or ``2L 1L (1 idle) 3 3L``, one idle cycle at every offset.
- Mode 9, a held burst behind two queue bursts of other IDs: ``0L 2 2L 3 3L``, no idle cycle, because it moved straight into the hold table. With a queue burst of its own ID ahead, ``0L 1 1L (2 idle) 3 3L``, the two idle cycles of a first check.

The following table compares the sweep with release 2.3's (section 3) on the same stimulus. The class counts after the hold classes are not comparable, because a lost cycle goes to the first class that explains it and the new RTL leaves fewer holds ahead of the later classes. The cycles with a full table were counted in every class, on release 2.3 with a copy of the probe of section 2 to which only that count was added.

======================================= =============== ===================================
Sweep, four seeds                       Release 2.3     Wake events and direct entry
======================================= =============== ===================================
Lost cycles                             194,920         130,252
Lost cycles at a hold                   163,096         40,732
Cycles with the hold table full         165,650         198,626
Lost cycles with the hold table full    56,236          73,286
======================================= =============== ===================================

6.5 Outcome
-----------

On this RTL a held burst is checked again only after its line is written, its slot changes, its time-out, or the end of an older burst of its ID, as far as the probe reaches. No woken_hold hold occurred in the sweep, and the rechecks of mode 6 cost nothing. The following cases still cost the next burst cycles, and Oxbow-PLB Interface, section 5.4 should state them in place of release 2.3's list:

- A burst that waited in the hold table for an older burst of its ID leaves one cycle late when a one-beat burst of another ID leaves between them (unchanged).
- A burst that moves from the head of the AR queue into the hold table in the cycle in which its older burst's last beat enters the pipeline leaves two cycles late (unchanged).
- Bursts of the AR queue that move into the hold table for ID order cost n + 1 idle cycles behind a burst of the AR queue and none behind a burst of the hold table (unchanged).
- A burst whose first line would hold moves straight into the hold table and costs nothing when at least two queue places are taken, no queue burst has its ID, the table is not full and no other burst enters the table in that cycle. Otherwise it takes its first check from the AR queue, which leaves two idle cycles (three in the sweep at most).
- A hold entry that starts when the last older burst of its ID ends, and whose own line is not yet written, costs one idle cycle for one beat (mode 8), and at most three in the sweep.
- A burst that has started and reaches a line not yet written holds, which costs one or two idle cycles in mode 7 and at most three in the sweep. Each later line that is still unwritten when it is reached costs the same again.
- A burst that waits in the hold table for its line is issued two cycles after the line becomes readable (one for the head of the AR queue that waits on a full table), and later only when other beats take the issue stage.
- While the hold table is full, the held head of the AR queue is checked again when an entry is freed, which costs one to three idle cycles.

The recheck on entry and the later rechecks of release 2.3 no longer cost cycles. The direct entry moves a burst into the hold table earlier, so the table was full in 20% more cycles of the sweep, and the cycles lost while it was full rose by 30%. A burst that the pre-check finds would hold still takes an issue cycle, a macro read and the start behind it at its first check whenever it cannot move straight into the table. Those 17,117 holds of the sweep stopped 14,003 starts of other bursts.

6.6 Limits
----------

- The limits of section 5 apply. The probe runs the three read-path units, only with ``lst_rready`` high, with four seeds, and the classes are rules checked by hand on printed cycles, not a proof.
- A recheck that an older end caused is told from one that a wake event caused only by whether an older burst of the ID ended since the burst last held. A needless wake in that interval would be counted as older_end_check.
- The probe sees only holds. A needless recheck that passes, and a wake that is missed and only delays a burst, are not found, although a missed wake on a FILLING slot with no later event would end the run at 50,000 cycles.
- The sweep reads a FREE slot with HOLD_TIMEOUT 12 only, and no case times out a burst while the table is full or opens a slot with held bursts on purpose. The use-count wrap of Oxbow-PLB Interface, section 5.3 is not reached.
- The increase of the table-full cycles was measured, and its cause (bursts entering the table before they reach the queue head) was inferred from the rule, not shown on printed cycles.
