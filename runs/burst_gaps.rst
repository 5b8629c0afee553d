==========================================
Oxbow-PLB Idle Cycles Between List Bursts
==========================================

1 Question
==========

Release 2.3's documents said that the next list burst follows the last beat of the one ahead without an idle cycle. A one-beat burst of another ID that leaves between a burst of the hold table and the follower that waited for it leaves one idle cycle, on legal input. This record gives the runs that looked for every other case in which the RTL leaves an idle cycle between bursts whose lines pass the check, and what they found. The documents now list the cases once, in Oxbow-PLB Interface, section 5.4. No RTL, test or layout changed.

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
