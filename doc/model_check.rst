===============================
Oxbow-PLB Protocol Model Check
===============================

1 Models
========

The ordering of list writes against inbound reads is checked with two Murphi models, run by ``make model`` (Rumur, C built with ``-O2 -mcx16``, four threads). Both are written at the smallest size at which writes, reads, slot reuse and two IDs collide, and both carry the three ordering rules of Oxbow-PLB Specification, sections 6.2 and 6.3, as switches. The make target runs each model as written and expects it to pass. It then runs each model once with each rule switched off and expects the verifier to report an error, so that every rule is shown to be needed and every property is seen to fail.

1.1 Message model
-----------------

The message model treats the intake, formatter, list memory, scoreboard, inbound unit and drive as processes that act one at a time in any order. A message that its receiver does not expect in its state is an error: a write or walk end for a slot that is not being filled, an open of a slot that is being filled, a second done notice before the first was taken, a done notice for a slot that the intake did not open and an R beat for a burst that was never accepted. It contains:

- line writes through one in-order queue per group, the fill pointer over the gap-free prefix and the walk end with its final bytes,
- slot open, the done notice to the intake, slot reuse and the use count recorded at AR acceptance,
- up to two checks in flight, answered in order, with the group of each read reserved from its check to its read,
- the hold table, rechecks on change notices, the wait for ID order, AXI ID order and the hold time-out of FREE slots.

1.2 Cycle model
---------------

The cycle model advances the read pipeline one rising edge at a time, with every input of an edge chosen freely: ``lst_rready``, an AR handshake, one formatter action (a line, or a walk end whose last line is full or half full) and one slot open. It contains every table of the read path and only the stalls and bypasses of the plan:

- the AR register with its bypass to the sequencer, the AR queue and the head that waits while the hold table is full,
- the hold table with its recheck flags, the count of older bursts of the same ID and the time-out of FREE slots,
- the sequencer, which keeps one burst streaming until it ends or holds,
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

3 Results
=========

The runs of ``make model`` are listed in the following table. A state count varies by a few percent between runs, because four threads explore in a different order each time.

============================================ ============ ============= ====== ==============================================
Run                                          States       Rules fired   Time   Result
============================================ ============ ============= ====== ==============================================
Message model                                56,213,462   246,128,571   177 s  No error
Message model, no cancellation               57,611       123,138       < 1 s  Beats of a burst out of address order
Message model, no recheck on entry           6,565,678    21,933,383    15 s   Deadlock
Message model, no recheck at older end       8,294,861    29,178,952    17 s   Deadlock
Cycle model                                  5,740,393    36,001,802    105 s  No error
Cycle model, one hold entry                  4,654,559    29,804,790    82 s   No error
Cycle model, no cancellation                 724,031      3,382,700     10 s   Beats of a burst out of address order
Cycle model, no recheck on entry             126,397      431,828       1 s    Deadlock
Cycle model, no recheck at older end         1,829,202    8,666,592     25 s   Deadlock
============================================ ============ ============= ====== ==============================================

The whole target takes about eight minutes.

3.1 Counterexamples
-------------------

Each counterexample below is the shortest that the verifier found, and each is a test of the read path unit bench.

1. Cancellation, cycle model. A two-beat burst to line 0 of a FREE slot is accepted at edge 0. The slot is opened at edge 1, where beat 0 is checked and held. Beat 1 is checked at edge 2, finds a new use count and returns SLVERR ahead of beat 0.
2. Cancellation, message model. A two-beat burst starts at the last line of a FREE slot. Beat 0 is held, and beat 1, which lies past the end of the slot, returns SLVERR ahead of it.
3. Recheck on entry, cycle model. A slot is opened and a one-beat burst to it is accepted at edge 0. Beat 0 is checked and held at edge 1, where the walk ends with no line and the slot turns DONE. The change pulse is seen in the cycle before the hold entry is written, so the burst waits for ever instead of returning SLVERR. The message model gives the same case with the change notice taken while the check result is in flight.
4. Recheck at older end, both models. Two one-beat bursts of one ID are accepted. The first is checked and ends with SLVERR, while the second has moved into the hold table to wait for ID order. No change of its slot follows, so the second waits for ever.

3.2 Other findings
------------------

The cycle model also found a fault of the first draft of the cycle rules. A queue head that moves into the hold table to wait for ID order in the same cycle as the older burst of its ID ends took a count of older bursts that still held the one ending and no recheck, so it waited for ever. The count now leaves out a burst that ends in that cycle, and a burst that enters with a count of zero is rechecked at once. The RTL does the same.

4 Decisions
===========

The following points were left open by the plan and were decided while writing the models. The RTL follows them.

- The fill pointer counts whole lines, whose unused tails are written as zeros, until the walk end arrives. It is then cut to the final bytes, which can lower it at an edge without a macro write.
- The use count of a burst is taken from the scoreboard in the cycle after the AR handshake, which is the state that the first check of the burst also sees.
- A burst that enters the hold table from the AR queue is rechecked once at once. A burst that holds again is rechecked only if its slot changed at the edge of its check or it has timed out, because an unconditional recheck would read the macro every other cycle and keep its group from the writer.
- When the hold table is full, a held head stays at the head of the AR queue. It is issued again only after its slot changes or an entry is freed, for the same reason.
- A burst waits for every older burst of its ID, including one whose last beat is still at the check. A burst leaves the AR queue only when its last beat has passed the check, so consecutive bursts from the queue are separated by one idle cycle.
- The sequencer does not leave a streaming burst to free a group for the writer, although the plan allows it.
- The hold time-out counts only while a burst waits in the hold table and its slot is FREE. A head that waits because the table is full does not count.

5 Left out
==========

The following parts of the design are not in either model:

- AR flow control (``lst_arready`` and the skid), the eight-entry AR queue depth and a full queue, because two bursts never fill it,
- bursts with a bad ``arburst`` or ``arsize``, which take the same forced-SLVERR path as a beat past the end of the slot,
- use count wrap: the models count up to two opens, while the RTL counter of 8 bits wraps after 256 opens of a slot,
- more than two lines per slot, bursts longer than two beats and the FIFO depth of the RTL (5 beats), which the models replace by the same credit rule at a depth of 2,
- the priority among hold entries, which is fixed in the cycle model (lowest entry first) and free in the message model,
- livelock. Rumur's own liveness property was tried on the cycle model and ran past five minutes at this size, so only deadlock is checked.
