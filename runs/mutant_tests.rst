==============================
Oxbow-PLB Mutant Tests
==============================

1 Survivors at 1.0 ns
=====================

Release 2.0's sign-off run left two mutants of the all-module draw
uncaught, 23 and 17, so 28 of 30 were caught. Mutant 23 had been caught
at the 875 MHz grade's period of 1,142.8 ps. This record gives what each
one changes at the ports, the test that now catches mutant 23, and the
reason why no test can catch mutant 17. Every run below was made on
branch mutant_tests with the RTL of release 2.0 unchanged.

2 Mutant 23
===========

2.1 Fault
---------

Mutant 23 holds bit 5 of the release mask at 1 in ``plb_intake``
(rtl/plb_intake.sv, line 302). A walk's record is queued for the status
path in the cycle in which its slot turns DONE. When another record
takes the path in that cycle (SLOT_BUSY, BAD_FORMAT, the invalidate's
OK, or a lower slot that turns DONE at the same time), the slot's
request waits, and the lowest waiting slot is released in the next free
cycle. With the mutant every release also clears the wait of slot 5. A
walk on slot 5 whose record waits while another slot's record is
released therefore never returns a status, which breaks the rule of one
record for each command (Oxbow-PLB Interface, sections 3.2 and 9), and
its status entry is never freed, so ``cmd_ready`` accepts one command
fewer from then on (section 3.5).

The errors run already had a step in which directory faults and length
errors end close together, but it relies on the fabric's random jitter.
The bench draws a random number at every core edge, and a ring access
lasts a fixed time, so the stream of draws, and with it the jitter,
changes with the core period. At 1,142.8 ps the step met the sequence
above on slot 5, and at 1,000 ps it does not.

2.2 Test
--------

The errors run now ends with a sweep (``run_close_statuses`` in the
testbench). Slot 0 gets a PRP walk on a new root whose level-4 entry is
absent, so it ends on its one directory beat with nothing written, and
each of slots 1 to 15 in turn gets a one-page walk. The fabric holds
both beats, then returns them at offsets of -6 to +6 cycles, in two
phases, while 14 BAD_FORMAT commands take the status path in every other
cycle. Each of the 390 pairs must return both walk records and the 14
BAD_FORMAT records. At some offset and phase the higher slot turns DONE
in a BAD_FORMAT cycle and slot 0 in the next, so the higher slot's
record waits while slot 0's is released. A copy of the bench in the
build folder, with a monitor inside the design, showed such a cycle for
every slot from 1 to 15.

A first form of the sweep had no BAD_FORMAT stream and counted on the
two slots turning DONE in one cycle. Both walk ends pass the formatter
one item a cycle, and the two DONE cycles were never equal (they moved
from -1 to +2 between neighbouring offsets), so that form passed on the
mutant and was dropped.

``make mutant-bench`` applies the mutation to a copy of the RTL in the
build folder (``release_mask_bit5_set`` in tools/mutate.py), builds the
bench on it and passes only if the errors run fails there.

2.3 Runs
--------

The runs are listed in the following table. The mutant column is the
hand-applied copy, except for the sign-off row.

===================================  ======================================  ======================================
Run                                  Design                                  Mutant 23
===================================  ======================================  ======================================
errors run, Verilator                BENCH PASS, 32,139 cycles, 0.9 s        BENCH FAIL at cycle 14,201
errors run, four-state simulator     BENCH PASS, 1.6 s                       BENCH FAIL at cycle 14,201
``make bench-verilator THREADS=4``   12 of 12 pass, 5.6 s of processor time  not run
``make bench``                       12 of 12 pass, 11.3 s                   not run
``make mutant-bench``                not applicable                          pass, the errors run fails
sign-off's own mutant run            not applicable                          caught by ``test=errors,seed=3``
===================================  ======================================  ======================================

Both simulators and sign-off's own run of mutant 23 fail at the same
record:

.. code-block:: text

   BENCH FAIL [errors] core cycle 14201, 14201800: no status for tag 2168 after 400 cycles (expected tag 2168 slot 5 code 0 bytes 8 entries 1 level 0 pages 1 top 0)
   BENCH FAIL [errors] core cycle 14601, 14601800: 1 statuses still missing, 0 commands not taken, after 400 cycles
   BENCH FAIL: 2 failed checks in run errors

The target itself was seen to fail when given a run that does not catch
the mutant (``make mutant-bench-release_mask_bit5_set MUTANT_RUN=reuse``):

.. code-block:: text

   FAIL  +test=reuse +seed=4 +period_ns=1.0 passes on mutant release_mask_bit5_set, which it must catch

3 Mutant 17
===========

Mutant 17 inverts the address constant of one write port of
``queue_valid`` in ``plb_list_mem``. Synthesis maps the two 4-bit
valid words of the group line queues as a memory with two write ports
in each group, one for the reset and one for the update. The mutant
turns group 1's reset write into a second reset of group 0's word, and
group 1's update port is disabled in reset, so group 1's valid bits hold
their value through a core reset. In RTL terms line 102 reads
``queue_valid[0] <= '0;``, and that copy was simulated by hand.

Lines that were queued in group 1 when the reset came are then written
into the list macros during the reset and in the first cycles after
it, and each reports a write done to the scoreboard, which counts it for
its slot. No port can show this:

- The list memory's contents survive a core reset by specification and
  cannot be read, because every slot is FREE (Oxbow-PLB Interface,
  section 8.2). A line becomes readable only under the fill of a later
  walk, which writes that line again after opening the slot.
- The leftover lines drain in at most four cycles after the reset. No
  slot can open before ``cmd_ready`` rises, 128 cycles or more after
  the reset (section 9), and an open clears the slot's written-line
  counts, so a leftover count never reaches a fill.
- A write done on a FREE slot changes neither its fill nor its state,
  so no held read is rechecked and no time-out moves. ``wq_need``, the
  other output that follows the queues, is not read by the inbound unit.

All 12 runs were made on the design and on the hand copy, with a monitor
in build-folder copies of the bench that printed every output port at
every edge of each clock. The traces of the two are equal in all 12
runs, and every run is BENCH PASS on the mutant. The mutant was exercised
in each of them: the first reset, from the all-ones start, ends with
group 1's valid bits at 1111 against 0000 on the design, and three of the
mid-traffic resets of the reset_both run end with 0001 against 0000.
Mutant 17 is therefore not visible at the ports. The sign-off proof
cannot settle it, because it cuts out the macros and so compares their
write pins, which do differ.

4 Sign-off figures
==================

Sign-off was run as follows, and the draw is the same as release 2.0's:
the 56 mutants have the same numbers and changes, and only mutant 23's
verdict differs.

.. code-block:: text

   signoff run signoff/oxbow_plb.toml --only design,bench,coverage,mutants -j 4 --out build/signoff_mutants

The figures are compared in the following table.

==============================  ================================  ================================
Figure                          Release 2.0 (make signoff)        This branch (build/signoff_mutants)
==============================  ================================  ================================
Mutants, all modules            28 of 30 (93.3%)                  29 of 30 (96.7%)
Mutants, control logic          18 of 20 (90%)                    18 of 20 (90%)
Survivors                       17, 23 and 98, 109                17 and 98, 109
Lines, branches                 100%, 100%                        100% (1,404), 100% (568)
Bench, all runs together        4.43 s                            4.94 s
errors run                      5,179 cycles, 0.12 s              32,139 cycles, 0.93 s
Workload figures                968, 968, 516, 5                  968, 968, 516, 5
==============================  ================================  ================================

The run gave SIGNOFF PARTIAL, with design, bench, coverage and mutants
passed. Its report adds these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 476 s
           note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_list_mem.queue_valid

5 Not run, and open
===================

The following was not run or stays open.

- Mutant 17 stays a survivor, for the reasons of section 3. The trace
  comparison covers the 12 runs only and is not a proof.
- The control survivors 98 and 109 are unchanged (Oxbow-PLB Proofs of
  the Use-Count Mutants).
- The sweep was not run at 1,142.8 ps, and gatesim, which repeats the
  bench on the netlists, was not run.
- A hand copy of each of the other 14 bits of the release mask was not
  simulated. The monitor showed only that the sweep makes every slot
  from 1 to 15 wait while slot 0 is released.

6 Mutant 109
============

6.1 Fault
---------

Mutant 109 of the control draw holds bit 0 at 1 in the value that is
loaded into a scoreboard use count (rtl/plb_scoreboard.sv, line 119, the
input mux of ``use_count``). It acts on slot 13's copy of the register
and on every load, the reset and each open alike. Slot 13's count
therefore resets to 1 and steps by two on every open (1, 3, 5 and so on),
so it repeats after 128 opens, where the design's count repeats after 256.

The Oxbow-PLB Proofs of the Use-Count Mutants took mutant 109 for a reset
to 1 in every slot (``use_count_reset_odd``). That change moves every
count by a constant and cannot be seen at the ports, but it is not the
change that sign-off makes, and the argument of section 5 of that record
does not cover sign-off's mutant.

A burst carries the use count of its slot from its AR handshake, and a
beat whose slot count differs at its check returns SLVERR (Oxbow-PLB
Interface, section 5.3). The count has 8 bits and every open increments
it (Oxbow-PLB Specification, section 5.1), so after 128 opens it still
differs, and a beat checked then must return SLVERR. Under the mutant the
count of slot 13 matches again after 128 opens, and the beat returns OKAY
with the line of the newest list, which breaks the rule that a beat never
returns a line of a list opened after its AR handshake.

6.2 Test
--------

The reuse run now ends with ``run_stale_read_after_opens``, which takes
each of the 16 slots in turn. With ``lst_rready`` held low, a 32-beat
FIXED read, whose beats all return SLVERR, fills the output register and
FIFO, and a one-beat INCR read of line 0 of the slot waits behind it in
the AR queue. A burst leaves the AR queue only when its last beat has
passed the check, and no beat is granted without a free FIFO entry
(Oxbow-PLB Specification, sections 5.3 and 6.5), so the read is not
checked before ``lst_rready`` rises.

The slot is then opened 128 times, each command after the status of the
one before. The first 127 are zero-length commands, PRP and SGL in turn,
which open the slot and end at once with LENGTH_ERROR, and the last maps
a one-page PRP list, so the slot ends DONE with line 0 readable. Once
``lst_rready`` rises the run requires exactly 33 SLVERR beats, 32 of the
FIXED read and the old read's own, beside the bench's other checks of
every beat. A new read of line 0 must then return the last list's line.
The zero-length commands take about 18 cycles each, and the whole step
about 2,400 cycles a slot.

``make mutant-bench`` now also applies ``use_count_bit0_set`` from
tools/mutate.py, which changes lines 122 and 126 of the scoreboard for
slot 13 as sign-off does, and passes only if the reuse run fails on that
copy.

6.3 Runs
--------

The runs are listed in the following table. The mutant column is the
hand-applied copy, except for the sign-off row.

==========================================  ====================================  ====================================
Run                                         Design                                Mutant 109
==========================================  ====================================  ====================================
reuse run, Verilator                        BENCH PASS, 43,185 cycles, 1.3 s      BENCH FAIL at cycle 38,338, slot 13
reuse run, four-state simulator             BENCH PASS, 1.6 s                     BENCH FAIL at cycle 38,338, slot 13
``make bench-verilator THREADS=2``          12 of 12 pass                         not run
``make bench``                              12 of 12 pass                         not run
``make mutant-bench-use_count_bit0_set``    not applicable                        pass, the reuse run fails
sign-off's own mutant run                   not applicable                        caught by ``test=reuse,seed=4``
==========================================  ====================================  ====================================

The reuse run took 4,753 cycles before the change. Both simulators fail
the mutant at the same beat:

.. code-block:: text

   BENCH FAIL [reuse] core cycle 38338, 38338800: OKAY beat where SLVERR is due (ID 97 slot 13 line 0 size 6 burst 1 generation 0)
   BENCH FAIL [reuse] core cycle 38339, 38339800: read of slot 13 accepted before 128 opens: 32 SLVERR beats with the FIXED burst, 33 expected
   BENCH FAIL: 2 failed checks in run reuse

The target itself was seen to fail when given a run that does not catch
the mutant (``make mutant-bench-use_count_bit0_set MUTANT_RUN=errors``):

.. code-block:: text

   FAIL  +test=errors +seed=3 +ring_phase_ps=275 +ring_period_ps=8000 +period_ns=1.0 passes on mutant use_count_bit0_set, which it must catch

6.4 Sign-off figures
--------------------

Sign-off was run with the command of section 4 on branch reuse109, with
the RTL unchanged. The draw is the same as that of run func21, the last
run of this check before the change: the 56 mutants have the same numbers
and changes, and only mutant 109's verdict differs. The figures are
compared in the following table.

==============================  ================================  ======================================
Figure                          Run func21                        This branch (build/signoff_mutants)
==============================  ================================  ======================================
Mutants, all modules            29 of 30 (96.7%)                  29 of 30 (96.7%)
Mutants, control logic          18 of 20 (90%)                    19 of 20 (95%)
Survivors                       17 and 98, 109                    17 and 98
Lines, branches                 100% (1,404), 100% (568)          100% (1,404), 100% (568)
Bench, all runs together        6.78 s                            7.02 s
reuse run                       4,753 cycles                      43,185 cycles
Workload figures                968, 968, 516, 5                  968, 968, 516, 5
==============================  ================================  ======================================

The run gave SIGNOFF PARTIAL, with design, bench, coverage and mutants
passed (14 of 14, 16 of 16, 3 of 3 and 2 of 2 items). Its mutant check
took 525 s and reports these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 525 s
           note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_list_mem.queue_valid
           note: survivor 98 (control): rtl/plb_scoreboard.sv:119: u_formatter.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_scoreboard.use_count

   109,control,caught,"test=reuse,seed=4,ring_phase_ps=525,ring_period_ps=8000,period_ns=1.0","rtl/plb_scoreboard.sv:119: bit 0 of the value after 'if (rst) begin' stuck at 1, in the logic of u_scoreboard.use_count (Yosys's $mux, pin Y, bit 0 of 8)"

6.5 Not run, and open
---------------------

The following was not run or stays open.

- The design's own count repeats after 256 opens. A read that waits
  behind a stopped port across exactly 256 opens of its slot is then
  checked against an equal count and returns the newest list's line,
  which the last rule of section 5.3 of the Oxbow-PLB Interface forbids.
  The interface does not bound the opens that may pass while a read
  waits. This follows from the RTL and was not simulated.
- The Oxbow-PLB Proofs of the Use-Count Mutants and section 13 of the
  Oxbow-PLB Specification still describe mutant 109 as a change of the
  reset value that the ports cannot show.
- Only slot 13 and bit 0 were applied by hand. The step covers all 16
  slots, but other bits of the count were not tried.
- ``make mutant-bench`` was not run as a whole, since the copy with
  ``release_mask_bit5_set`` was not rebuilt, and gatesim was not run.
- Mutant 98 stays a survivor of the control draw.
