===============================
Oxbow-PLB Protocol Model Check
===============================

1 Models
========

The ordering of list writes against inbound reads is checked with two Murphi models, run by ``make model`` (Rumur, C built with ``-O2 -mcx16``, four threads with ``THREADS=4``). Both are written at the smallest size at which writes, reads, slot reuse and two IDs collide. Both carry the ordering rules of Oxbow-PLB Specification, sections 6.2, 6.3 and 6.5, as switches. The make target runs each model as written and expects it to pass. It then runs each model once with each rule switched off and expects the verifier to report an error with a trace, so that every rule is shown to be needed and every property is seen to fail.

The switches are listed in the following table.

====================== ======================================================================== =================
Switch                 Rule                                                                     Models
====================== ======================================================================== =================
``CANCEL_YOUNGER``     A held beat cancels the younger beats of its burst (section 6.2)         Both
``RECHECK_ENTRY``      A burst that holds at its check takes the wake events seen in the        Both
                       cycle of its hold result (6.3)
``RECHECK_OLDER_END``  A held burst is rechecked when the last older burst of its ID ends (6.3) Both
``LINE_EVENT``         A line event wakes a held burst whose line lies below the line count     Both
                       that the event carries (6.3)
``CANCEL_NEXT``        A burst started behind a last beat that holds is cancelled (6.5)         Both
``CANCEL_WAITER``      The same for a burst that waits only for that older burst of its ID      Cycle model
``OLDER_END_AT_START`` A burst that starts as its older burst ends takes that end into its      Cycle model
                       count of older bursts (decided in section 4)
``DIRECT_ID``          A burst enters the hold table from the AR register only when no burst    Cycle model
                       of the AR queue has its ID
``DIRECT_OLDER``       A burst that enters the hold table from the AR register counts the       Cycle model
                       valid entries of its ID as older, less one that ends in that cycle
====================== ======================================================================== =================

In the message model ``CANCEL_NEXT`` covers every start behind a last check. The cycle model splits it into the start of the next burst of the AR queue (``CANCEL_NEXT``) and the start of a burst that waits only for that older burst of its ID (``CANCEL_WAITER``).

A held burst is rechecked only on a wake event. The scoreboard announces a slot event (an open of the slot or a change of its state) and up to two line events per cycle, one per write port, for a line written to a FILLING slot that is not being opened in that cycle. Each event is registered, and a line event carries the line count of its slot read from the fill pointer in the event cycle. A burst held at line L of slot s is woken by a slot event of s, by a line event of s whose line count is greater than L, by the end of the last older burst of its ID and by its time-out. A line event that wakes every held burst of its slot whatever its line only adds rechecks, so the line compare has no switch of its own.

The message model keeps ID order by looking at every older burst of the ID rather than at a count, so a burst that enters the hold table ahead of an older burst of its ID still waits for it. ``DIRECT_ID`` and ``DIRECT_OLDER`` therefore exist only in the cycle model. A line event of the message model is taken with its write, because line events taken as separate notices took the message model past five minutes.

1.1 Message model
-----------------

The message model treats the intake, formatter, list memory, scoreboard, inbound unit and drive as processes that act one at a time in any order. A message that its receiver does not expect in its state is an error: a write or walk end for a slot that is not being filled, an open of a slot that is being filled, a second done notice before the first was taken, a done notice for a slot that the intake did not open and an R beat for a burst that was never accepted. It contains:

- line writes through one in-order queue per group, the fill pointer over the gap-free prefix and the walk end with its final bytes,
- slot open, the done notice to the intake, slot reuse and the use count recorded at AR acceptance,
- up to two checks in flight, answered in order, with the group of each read reserved from its check to its read,
- the hold table, the wait for ID order, AXI ID order and the hold time-out of FREE slots,
- slot events as notices that the inbound unit takes at any later step, and line events taken in the step of their write with the line count after it. An event that is taken while a check result of its slot is in flight marks that result, and a beat that holds is rechecked only if its result was marked,
- the entry of a burst into the hold table at its AR handshake when its first line would hold and an older burst is still in the AR queue, with its use count taken in the same step and no recheck. The ID of the bursts ahead is not looked at,
- the start of a burst while the last check of the burst ahead is in flight, also of a held burst that waits only for that burst of its ID. A held result cancels the checks of its ID behind it, and a burst whose checks are cancelled waits in the hold table again.

1.2 Cycle model
---------------

The cycle model advances the read pipeline one rising edge at a time, with every input of an edge chosen freely: ``lst_rready``, an AR handshake, one formatter action (a line, or a walk end whose last line is full or half full) and one slot open. It contains every table of the read path and only the stalls and bypasses of the plan:

- the AR register with its bypass to the sequencer, the AR queue and the head that waits while the hold table is full until a wake event of its slot and line or a freed entry,
- the entry of a burst from the AR register into the hold table, with the pre-check against the scoreboard of the cycle after its handshake, the ID rule, the count of older bursts and a recheck flag that starts clear. It is not taken when the table is full or another entry is written in the same cycle,
- the hold table with its recheck flags, the count of older bursts of the same ID and the time-out of FREE slots,
- the sequencer, which keeps one burst streaming until it ends or holds,
- the starts of section 6.5 in the cycle in which the last beat of a burst is at the check: the next burst of the AR queue behind a queue head, and a held burst or queue head that waits only for that burst of its ID. A further input of each edge lets the sequencer pass up such a start, so that a sequencer that takes it only in some cycles is checked too,
- the check registered at edge 1 together with the group and bank address, the macro read at edge 2 (a read wins over the write queue head of its group), the lane mux register at edge 3 and the output register at edge 4,
- the output FIFO with read grants against free entries, and the output register held by ``lst_rready``,
- two write queues, the per-group written-line counts, the fill pointer, the slot states and the registered slot and line events of the scoreboard, computed as in the RTL.

The RTL takes the entry from the AR register only with at least two AR queue places taken, so that the register cannot be picked in that cycle, and only for bursts of at most eight beats. Two bursts never reach that case. The cycle model therefore lets a further input of each edge take the entry in any cycle in which the register is not picked, and always takes it with two places taken. The RTL moves the register into the queue in every other case, longer bursts included, which the model also does when that input is low, so every sequence of the RTL is among those checked. ``DIRECT_ANY`` set to 0 gives the condition of the RTL alone, under which two bursts never take the entry.

1.3 Sizes
---------

The sizes of the two models are given in the following table.

===================== ============================ ============================
Item                  Message model                Cycle model
===================== ============================ ============================
Slots                 2, one being filled at once  2, both filled at once
Lines per slot        2 (one in each group)        2 (one in each group)
Bursts                2, of 1 or 2 beats           2, of 1 or 2 beats
IDs                   2                            2
Slot opens            2 in all                     2 in all
Write queue depth     2 per group                  2 per group
Hold table            one entry per burst          2 entries, and 1 in a second run
Output FIFO           R channel of one beat        2 beats, credit rule of the RTL
Hold time-out         any time while FREE          1 cycle while FREE
Direct entry          behind a queued burst        in any cycle in which the
                                                   register is not picked
===================== ============================ ============================

Every start state fixes the parameters of the two bursts (ID of the second, slot, start line and length), so each run covers every such combination.

2 Properties
============

Both models check the following on every R beat and in every state:

- a drive never receives OKAY with a line of another slot, another address or another list, nor with an unwritten line,
- the beats of a burst return in address order, and the bursts of one ID in the order accepted,
- no beat is lost: the output FIFO never overflows, and the output register holds while ``lst_rready`` is low,
- a held burst that its next check would let go is never left waiting. A burst in the hold table with no recheck flag, no older burst of its ID left and no time-out must either still hold against the scoreboard or have a wake event for its slot and line in the same cycle (cycle model), or a slot event not yet taken (message model),
- every accepted burst ends. This is checked as a deadlock: once every burst has been served the model toggles a flag, so a state from which no input makes progress is reported only while a burst is still open.

The deadlock check alone does not need the line events, because every walk ends and the slot event of its last write wakes every burst held on the slot. The wake property catches a burst that would wait for the walk end while its line has been written.

Each model also has four covers, and Rumur reports a cover that is never hit as an error, so a passing run has reached every one. Both models cover a burst that enters the hold table from the AR register (at its AR handshake in the message model), and a line event of a held burst's slot that leaves the burst waiting because its line lies at or above the count. The cycle model covers a beat issued from the AR queue in the cycle after the last beat of another queue burst (two bursts from the queue back to back), and a beat issued in the cycle after the last beat of an older held burst of its ID. The message model covers a burst that starts while the last check of another burst is in flight, and one that starts while the last check of an older burst of its ID is in flight. ``EARLY_START`` set to 0 gives the cycle model of the rule that these starts replace, in which a burst waits until the last beat of every older burst of its ID has passed the check and the queue issues one burst at a time. That run must pass every property and miss the two covers of back-to-back starts.

3 Results
=========

The runs of ``make THREADS=4 model`` are listed in the following table. Steps are the edges (cycle model) or rule firings (message model) of the error trace. A passing run always gives the same counts. The counts of a failing run, and its trace, vary between runs, because four threads explore in a different order each time.

============================================ ============ ============= ====== ===== ==============================================
Run                                          States       Rules fired   Time   Steps Result
============================================ ============ ============= ====== ===== ==============================================
Message model                                79,833,618   347,573,963   289 s        No error, every cover hit
Message model, no cancellation               75,169       159,699       < 1 s  7     Beats of a burst out of address order
Message model, no recheck in the hold cycle  28,357       53,400        < 1 s  6     Held burst left waiting on a written line
Message model, no recheck at older end       135,184      305,733       < 1 s  8     Held burst left waiting on a written line
Message model, no cancellation of next       265,064      634,872       1 s    9     Bursts of one ID out of order
Message model, no line events                42,777       86,074        < 1 s  6     Held burst left waiting on a written line
Cycle model                                  6,394,942    47,552,936    230 s        No error, every cover hit
Cycle model, one hold entry                  5,122,062    38,275,662    174 s        No error, every cover hit
Cycle model, no start behind a last beat     6,190,678    38,092,896    204 s        No error, both back-to-back covers missed
Cycle model, no cancellation                 1,031,591    6,206,954     25 s   7     Beats of a burst out of address order
Cycle model, no recheck in the hold cycle    3,500        10,601        < 1 s  3     Held burst left waiting on a written line
Cycle model, no recheck at older end         147,835      661,985       3 s    5     Held burst left waiting on a written line
Cycle model, no cancellation of next         1,052,476    6,198,691     29 s   7     Bursts of one ID out of order
Cycle model, no line events                  25,621       100,983       < 1 s  4     Held burst left waiting on a written line
Cycle model, no cancellation of waiter       5,110,930    33,809,771    168 s  15    Bursts of one ID out of order
Cycle model, no older end at start           2,709,001    15,146,759    69 s   8     Deadlock
Cycle model, direct entry ignores ID         5,111,783    33,863,903    165 s  11    Bursts of one ID out of order
Cycle model, direct entry with no older      3,758,731    21,985,274    103 s  10    Bursts of one ID out of order
============================================ ============ ============= ====== ===== ==============================================

The whole target takes about 26 minutes on a machine shared with other work. Each run is stopped after 600 s, and a run that is stopped fails. The message model and the cycle model take close to the five minutes allowed for one run, so a model that grows must be cut down first.

3.1 Counterexamples
-------------------

Each counterexample below is the one that the verifier reported in the run above. Edges are counted from 0.

1. Cancellation, cycle model. A two-beat burst to line 0 of a FREE slot is accepted at edge 0. The slot is opened at edge 1, where beat 0 is checked and held. Beat 1 is checked at edge 2, finds a new use count and returns SLVERR ahead of beat 0.
2. Cancellation, message model. A two-beat burst starts at the last line of a FREE slot. Beat 0 is held, and beat 1, which lies past the end of the slot, returns SLVERR ahead of it.
3. Recheck in the hold cycle, cycle model. A burst to a FREE slot is accepted at edge 0. The slot is opened at edge 1, where beat 0 is checked and held. The slot event of the open is seen in the cycle of the hold result, so without it the burst enters the hold table at edge 2 with no recheck, while its check would now return SLVERR for the new use count. The message model gives the same case with the slot event taken while the check result is in flight.
4. Recheck at older end, cycle model. Two one-beat bursts of one ID to line 0 of a FREE slot are accepted at edges 0 and 1. The slot is opened at edge 1, where the first is checked and held, and the walk ends with no line at edge 2. The first is issued from the hold table at edge 3 and returns SLVERR, while the second moves into the table with a count of one older burst. When the first ends at edge 4, the count of the second falls to zero without a recheck, although its check would return SLVERR and no event of its slot is left to come. The message model gives the same case with both bursts accepted before the open.
5. Cancellation of next, cycle model. A one-beat burst to line 0 of slot 0 is accepted at edge 0, where the slot is opened, and a burst of the same ID to the same line at edge 1. The first burst is checked at edge 1 and held, and the walk ends with no line at that edge. At edge 2 the second burst starts behind the held beat, is checked against the DONE slot and returns SLVERR ahead of the first.
6. Cancellation of next, message model. Two one-beat bursts of one ID to a FREE slot are accepted, the second straight into the hold table. The first is issued and its check holds. The second times out, starts while that result is in flight and returns SLVERR ahead of the first.
7. Cancellation of waiter, cycle model. Slot 0 is filled and opened again at edge 4. A two-beat burst to line 0 is accepted at edge 5, holds at its first check and is issued from the hold table at edge 8. Its beat 1 holds at edge 9, where the walk ends with line 0 half filled and a one-beat burst of its ID is accepted. At edge 10 that burst, which waits only for the held burst, starts behind the held last beat from the AR register and returns OKAY ahead of beat 1 of the first.
8. Older end at start, cycle model. A held burst is issued from the hold table at edge 3, where a burst of the same ID enters the table from the AR register with a count of one older burst. At edge 4 the first ends with SLVERR while the second starts behind its last beat. Without the end in its count, the second keeps a count of one. Its own beat holds, and it then waits for ever for a burst that has gone.
9. Line events, cycle model. Slot 0 is opened at edge 0, and at edge 1 a two-beat burst to line 0 is accepted while line 0 enters the write queue. At edge 2 the burst is checked and held, and line 0 is written. The line event of that write is seen in the cycle of the hold result, so without line events the burst enters the hold table at edge 3 with no recheck and waits on a written line. In the message model a burst enters the hold table at its AR handshake behind a queued burst, and line 0 of its slot is then written with no event.
10. ID rule of the direct entry, cycle model. Slot 0 is opened at edge 0, and line 0 is written at edge 2, where a two-beat burst to line 0 is accepted. At edge 3 the burst is issued and a one-beat burst of its ID to line 1 is accepted. At edge 4 beat 1 of the first is checked and held, the walk ends with one line, and the second enters the hold table from the AR register with no older burst, although the first, its busy queue head, has its ID. Both entries are woken by the slot event, and the second, in the lower entry, is issued first and returns SLVERR ahead of beat 1 of the first.
11. Older count of the direct entry, cycle model. Slot 0 is opened at edge 0, where a one-beat burst to line 1 is accepted. It holds and enters the hold table at edge 2, where a burst of its ID to line 0 is accepted. At edge 3 the second enters the table from the AR register with a count of zero instead of one while line 0 is written. The line event wakes it, and it returns OKAY ahead of the first, which still waits for line 1.

Counterexamples 8, 10 and 11 take the direct entry behind fewer than two queue places, which only the free input of section 1.2 allows.

3.2 Other findings
------------------

No fault was found in the wake rules or in the direct entry from the AR register. The cycle model also passes with the direct entry taken behind fewer than two queue places whenever the register is not picked, so at two bursts the rule of two queue places is not needed for correctness beyond keeping the register out of the pick.

Without the recheck in the hold cycle, the recheck at older end or the line events, both models fail on the wake property before a deadlock is reached. Each walk ends in both models, and the slot event of its end releases every burst held on the slot, so a missing line event alone never deadlocks them.

The cycle model also found a fault of the first draft of the cycle rules. A queue head that moves into the hold table to wait for ID order in the same cycle as the older burst of its ID ends took a count of older bursts that still held the one ending and no recheck, so it waited for ever. The count now leaves out a burst that ends in that cycle, and a burst that enters with a count of zero is rechecked at once. The RTL does the same.

The start behind a last beat does not make the recheck at older end redundant. At two bursts a waiting burst always finds credit in the cycle of the start, so without the input that passes up the start the cycle model passed with that recheck switched off.

4 Decisions
===========

The following points were left open by the plan and were decided while writing the models. The RTL must follow them.

- The fill pointer counts whole lines, whose unused tails are written as zeros, until the walk end arrives. It is then cut to the final bytes, which can lower it at an edge without a macro write.
- The use count of a burst is taken from the scoreboard in the cycle after the AR handshake, which is the state that the first check of the burst also sees.
- A burst that holds at its check, from the AR queue or from the hold table, takes its recheck flag from the wake events of its slot and line seen in the cycle in which its hold result arrives, or from its time-out. The events of that cycle announce every change of the scoreboard since the check. An unconditional recheck would read the macro every other cycle and keep its group from the writer.
- When the hold table is full, a held head stays at the head of the AR queue. It is issued again only after a wake event of its slot and line or a freed entry, for the same reason.
- A burst waits for every older burst of its ID until the last beat of that burst is at the check. In that cycle the next burst of the AR queue (the entry behind the head, or the AR register when the queue holds only the head) can start unless a hold entry of its ID blocks it, and so can a held burst or queue head that waits only for that older burst. A ready hold entry keeps its priority. If the last beat holds, the start is cancelled, behind a queue head whatever the ID, so that the head stays the only busy burst of the queue.
- A held burst that starts in the cycle in which its older burst ends also takes that end into its count of older bursts, and a queue head that starts is not moved into the hold table in that cycle. The burst behind the queue head becomes the busy head at the edge at which the head leaves the queue.
- The sequencer does not leave a streaming burst to free a group for the writer, although the plan allows it.
- The hold time-out counts only while a burst waits in the hold table and its slot is FREE. A head that waits because the table is full does not count.

5 Left out
==========

The following parts of the design are not in either model:

- AR flow control (``lst_arready`` and the skid), the eight-entry AR queue depth and a full queue, because two bursts never fill it,
- a third burst. The block of the next queue burst by a hold entry of its ID, a held queue head with a full table and a burst started behind it, and the entry from the AR register with two queue places taken need three bursts. The cycle model contains these conditions but never reaches them, so the first two are not shown to be needed, and the third is replaced by the free input of section 1.2. A run of the cycle model with three one-beat bursts did not finish within 15 minutes,
- the cancellation of a burst of another ID behind a held queue head, which keeps the queue at one busy burst. The message model has no AR queue and cancels only the checks of the held burst's ID, and it passes,
- the register that picks the next hold entry one cycle ahead in the RTL. The cycle model issues a ready entry in the cycle in which its flags allow it, and the input that passes up a start behind a last beat stands for a waiting entry that the RTL cannot pick in time,
- bursts with a bad ``arburst`` or ``arsize``, which take the same forced-SLVERR path as a beat past the end of the slot and never enter the hold table from the AR register,
- the exclusion from the line events of a write to a slot that is opened in the same cycle, because neither model writes a slot that is not FILLING,
- use count wrap: the models count up to two opens, while the RTL counter of 8 bits wraps after 256 opens of a slot,
- more than two lines per slot, bursts longer than two beats and the FIFO depth of the RTL (5 beats), which the models replace by the same credit rule at a depth of 2,
- the priority among hold entries, which is fixed in the cycle model (lowest entry first) and free in the message model,
- livelock. Rumur's own liveness property was tried on the cycle model and ran past five minutes at this size, so only deadlock is checked.
