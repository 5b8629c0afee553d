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
``RECHECK_ENTRY``      A burst is rechecked once right after it enters the hold table (6.3)     Both
``RECHECK_OLDER_END``  A held burst is rechecked when an older burst of its ID ends (6.3)       Both
``CANCEL_NEXT``        A burst started behind a last beat that holds is cancelled (6.5)         Both
``CANCEL_WAITER``      The same for a burst that waits only for that older burst of its ID      Cycle model
``OLDER_END_AT_START`` A burst that starts as its older burst ends takes that end into its      Cycle model
                       count of older bursts (decided in section 4)
====================== ======================================================================== =================

In the message model ``CANCEL_NEXT`` covers every start behind a last check. The cycle model splits it into the start of the next burst of the AR queue (``CANCEL_NEXT``) and the start of a burst that waits only for that older burst of its ID (``CANCEL_WAITER``).

1.1 Message model
-----------------

The message model treats the intake, formatter, list memory, scoreboard, inbound unit and drive as processes that act one at a time in any order. A message that its receiver does not expect in its state is an error: a write or walk end for a slot that is not being filled, an open of a slot that is being filled, a second done notice before the first was taken, a done notice for a slot that the intake did not open and an R beat for a burst that was never accepted. It contains:

- line writes through one in-order queue per group, the fill pointer over the gap-free prefix and the walk end with its final bytes,
- slot open, the done notice to the intake, slot reuse and the use count recorded at AR acceptance,
- up to two checks in flight, answered in order, with the group of each read reserved from its check to its read,
- the hold table, rechecks on change notices, the wait for ID order, AXI ID order and the hold time-out of FREE slots,
- the start of a burst while the last check of the burst ahead is in flight, also of a held burst that waits only for that burst of its ID. A held result cancels the checks of its ID behind it, and a burst whose checks are cancelled waits in the hold table again.

1.2 Cycle model
---------------

The cycle model advances the read pipeline one rising edge at a time, with every input of an edge chosen freely: ``lst_rready``, an AR handshake, one formatter action (a line, or a walk end whose last line is full or half full) and one slot open. It contains every table of the read path and only the stalls and bypasses of the plan:

- the AR register with its bypass to the sequencer, the AR queue and the head that waits while the hold table is full,
- the hold table with its recheck flags, the count of older bursts of the same ID and the time-out of FREE slots,
- the sequencer, which keeps one burst streaming until it ends or holds,
- the starts of section 6.5 in the cycle in which the last beat of a burst is at the check: the next burst of the AR queue behind a queue head, and a held burst or queue head that waits only for that burst of its ID. A further input of each edge lets the sequencer pass up such a start, so that a sequencer that takes it only in some cycles is checked too,
- the check registered at edge 1 together with the group and bank address, the macro read at edge 2 (a read wins over the write queue head of its group), the lane mux register at edge 3 and the output register at edge 4,
- the output FIFO with read grants against free entries, and the output register held by ``lst_rready``,
- two write queues, the per-group written-line counts, the fill pointer and the slot states of the scoreboard, computed as in the RTL.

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
===================== ============================ ============================

Every start state fixes the parameters of the two bursts (ID of the second, slot, start line and length), so each run covers every such combination.

2 Properties
============

Both models check the following on every R beat and in every state:

- a drive never receives OKAY with a line of another slot, another address or another list, nor with an unwritten line,
- the beats of a burst return in address order, and the bursts of one ID in the order accepted,
- no beat is lost: the output FIFO never overflows, and the output register holds while ``lst_rready`` is low,
- every accepted burst ends. This is checked as a deadlock: once every burst has been served the model toggles a flag, so a state from which no input makes progress is reported only while a burst is still open.

Each model also has two covers, and Rumur reports a cover that is never hit as an error, so a passing run has reached both. The cycle model covers a beat issued from the AR queue in the cycle after the last beat of another queue burst (two bursts from the queue back to back), and a beat issued in the cycle after the last beat of an older held burst of its ID. The message model covers a burst that starts while the last check of another burst is in flight, and one that starts while the last check of an older burst of its ID is in flight. ``EARLY_START`` set to 0 gives the cycle model of the rule that these starts replace, in which a burst waits until the last beat of every older burst of its ID has passed the check and the queue issues one burst at a time. That run must pass every property and miss both covers.

3 Results
=========

The runs of ``make THREADS=4 model`` are listed in the following table. Steps are the edges (cycle model) or rule firings (message model) of the error trace. A passing run always gives the same counts. The counts of a failing run, and its trace, vary between runs, because four threads explore in a different order each time.

============================================ ============ ============= ====== ===== ==============================================
Run                                          States       Rules fired   Time   Steps Result
============================================ ============ ============= ====== ===== ==============================================
Message model                                64,649,882   288,283,455   201 s        No error, both covers hit
Message model, no cancellation               54,373       115,201       < 1 s  7     Beats of a burst out of address order
Message model, no recheck on entry           7,772,891    26,505,071    16 s   15    Deadlock
Message model, no recheck at older end       10,423,007   37,617,565    23 s   16    Deadlock
Message model, no cancellation of next       384,191      983,405       1 s    10    Bursts of one ID out of order
Cycle model                                  5,996,204    45,870,486    157 s        No error, both covers hit
Cycle model, one hold entry                  4,769,953    36,572,392    122 s        No error, both covers hit
Cycle model, no start behind a last beat     5,740,393    36,001,802    127 s        No error, both covers missed
Cycle model, no cancellation                 787,293      5,127,488     15 s   7     Beats of a burst out of address order
Cycle model, no recheck on entry             116,339      436,604       1 s    4     Deadlock
Cycle model, no recheck at older end         2,205,170    12,778,174    44 s   8     Deadlock
Cycle model, no cancellation of next         958,453      5,723,099     18 s   7     Bursts of one ID out of order
Cycle model, no cancellation of waiter       2,313,685    13,697,762    45 s   9     Bursts of one ID out of order
Cycle model, no older end at start           2,133,460    12,558,265    43 s   8     Deadlock
============================================ ============ ============= ====== ===== ==============================================

The whole target takes about 15 minutes. Each run is stopped after 600 s, and a run that is stopped fails.

3.1 Counterexamples
-------------------

Each counterexample below is the one that the verifier reported in the run above. Edges are counted from 0.

1. Cancellation, cycle model. A two-beat burst to line 0 of a FREE slot is accepted at edge 0. The slot is opened at edge 1, where beat 0 is checked and held. Beat 1 is checked at edge 2, finds a new use count and returns SLVERR ahead of beat 0.
2. Cancellation, message model. A two-beat burst starts at the last line of a FREE slot. Beat 0 is held, and beat 1, which lies past the end of the slot, returns SLVERR ahead of it.
3. Recheck on entry, cycle model. A slot is opened and a burst to it is accepted at edge 0. Beat 0 is checked and held at edge 1, where the walk ends with no line and the slot turns DONE. The change pulse is seen in the cycle before the hold entry is written, so the burst waits for ever instead of returning SLVERR. The message model gives the same case with the change notice taken while the check result is in flight.
4. Recheck at older end, both models. Two bursts of one ID are accepted. The first ends with SLVERR, while the second waits in the hold table for ID order and does not start behind the last beat of the first (in the cycle model the sequencer passes up that start). No change of its slot follows, so the second waits for ever.
5. Cancellation of next, cycle model. A one-beat burst to line 0 of slot 0 is accepted at edge 0, where the slot is opened, and a burst of the same ID to the same line at edge 1. The first burst is checked at edge 1 and held, and the walk ends with no line at that edge. At edge 2 the second burst starts behind the held beat, is checked against the DONE slot and returns SLVERR ahead of the first.
6. Cancellation of next, message model. Two bursts of one ID to a FREE slot are accepted, and the second starts while the check of the first is in flight. The first is checked and held, the slot is then opened, and the second finds a new use count and returns SLVERR ahead of the first.
7. Cancellation of waiter, cycle model. A one-beat burst to a FREE slot is held and enters the hold table at edge 2, where a burst of the same ID is accepted. The slot is opened at edge 3, where the entry is issued for its recheck, and the beat holds again at edge 4. The second burst, now the queue head and blocked only by that entry, starts behind it, finds a new use count and returns SLVERR ahead of the first.
8. Older end at start, cycle model. A held burst is issued from the hold table and ends with SLVERR at edge 4, while a burst of the same ID that waits for it in the table starts behind its last beat. Without the end in its count of older bursts, the second burst keeps a count of one. Its own beat holds, and it then waits for ever for a burst that has gone.

3.2 Other findings
------------------

The cycle model also found a fault of the first draft of the cycle rules. A queue head that moves into the hold table to wait for ID order in the same cycle as the older burst of its ID ends took a count of older bursts that still held the one ending and no recheck, so it waited for ever. The count now leaves out a burst that ends in that cycle, and a burst that enters with a count of zero is rechecked at once. The RTL does the same.

The start behind a last beat does not make the recheck at older end redundant. At two bursts a waiting burst always finds credit in the cycle of the start, so without the input that passes up the start the cycle model passed with that recheck switched off.

4 Decisions
===========

The following points were left open by the plan and were decided while writing the models. The RTL must follow them.

- The fill pointer counts whole lines, whose unused tails are written as zeros, until the walk end arrives. It is then cut to the final bytes, which can lower it at an edge without a macro write.
- The use count of a burst is taken from the scoreboard in the cycle after the AR handshake, which is the state that the first check of the burst also sees.
- A burst that enters the hold table from the AR queue is rechecked once at once. A burst that holds again is rechecked only if its slot changed at the edge of its check or it has timed out, because an unconditional recheck would read the macro every other cycle and keep its group from the writer.
- When the hold table is full, a held head stays at the head of the AR queue. It is issued again only after its slot changes or an entry is freed, for the same reason.
- A burst waits for every older burst of its ID until the last beat of that burst is at the check. In that cycle the next burst of the AR queue (the entry behind the head, or the AR register when the queue holds only the head) can start unless a hold entry of its ID blocks it, and so can a held burst or queue head that waits only for that older burst. A ready hold entry keeps its priority. If the last beat holds, the start is cancelled, behind a queue head whatever the ID, so that the head stays the only busy burst of the queue.
- A held burst that starts in the cycle in which its older burst ends also takes that end into its count of older bursts, and a queue head that starts is not moved into the hold table in that cycle. The burst behind the queue head becomes the busy head at the edge at which the head leaves the queue.
- The sequencer does not leave a streaming burst to free a group for the writer, although the plan allows it.
- The hold time-out counts only while a burst waits in the hold table and its slot is FREE. A head that waits because the table is full does not count.

5 Left out
==========

The following parts of the design are not in either model:

- AR flow control (``lst_arready`` and the skid), the eight-entry AR queue depth and a full queue, because two bursts never fill it,
- a third burst. The block of the next queue burst by a hold entry of its ID, and a held queue head with a full table and a burst started behind it, need three bursts. The cycle model contains both conditions but never reaches them, so neither is shown to be needed. A run of the cycle model with three one-beat bursts did not finish within 15 minutes,
- the cancellation of a burst of another ID behind a held queue head, which keeps the queue at one busy burst. The message model has no AR queue and cancels only the checks of the held burst's ID, and it passes,
- the register that picks the next hold entry one cycle ahead in the RTL. The cycle model issues a ready entry in the cycle in which its flags allow it, and the input that passes up a start behind a last beat stands for a waiting entry that the RTL cannot pick in time,
- bursts with a bad ``arburst`` or ``arsize``, which take the same forced-SLVERR path as a beat past the end of the slot,
- use count wrap: the models count up to two opens, while the RTL counter of 8 bits wraps after 256 opens of a slot,
- more than two lines per slot, bursts longer than two beats and the FIFO depth of the RTL (5 beats), which the models replace by the same credit rule at a depth of 2,
- the priority among hold entries, which is fixed in the cycle model (lowest entry first) and free in the message model,
- livelock. Rumur's own liveness property was tried on the cycle model and ran past five minutes at this size, so only deadlock is checked.
