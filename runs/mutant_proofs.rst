=============================================
Oxbow-PLB Proofs of the Use-Count Mutants
=============================================

1 Mutants
=========

Two control mutants of the sign-off mutant check survive the locked
testbench. Both change the reset of the scoreboard's 8-bit use counts,
which sit behind the walk-end clock gate of each slot
(``rtl/plb_scoreboard.sv``, line 119). The reset that the mutant check
names ``u_formatter.rst`` is the net ``rst_core`` of ``oxbow_plb``, the
output of the two-flop synchronizer ``u_reset_core`` on ``clk_core``. It
reaches the formatter, the scoreboard, the inbound port and the other core
units unchanged. A third mutant of the same register, which drops the
increment on a slot open, is a control that must be reported different.
The three are listed in the table below by the names that
``tools/mutate.py`` gives them.

========================  ======  ==========================================  ==================
Mutant                    Number  Change in plb_scoreboard.sv                 Testbench
========================  ======  ==========================================  ==================
use_count_unreset         98      line 122 loads ``use_count[s] + 8'(open)``  survives
                                  in reset, so the count is never reset
use_count_reset_odd       109     line 122 loads ``8'd1``, so the count       survives
                                  resets to 1
use_count_no_increment    none    line 126 loads ``use_count[s]``, so an      control
                                  open leaves the count unchanged
========================  ======  ==========================================  ==================

The use count is read in one place only. A burst records
``slot_use[slot]`` at its AR handshake (``ar_use`` in
``rtl/plb_inbound.sv``), and the copy travels with the burst through the AR
queue, the current and issue stages and the hold table. The inbound port
returns it as ``chk_use``, and the scoreboard loads ``chk_result`` with an
error when the copy differs from ``use_count[chk_slot]``. No other unit
reads ``slot_use`` or ``chk_use``.

2 Scoreboard and Inbound Pair
=============================

The wrapper ``tools/equiv/use_count_pair.sv`` holds ``plb_scoreboard``,
``plb_inbound`` and a copy of the core reset synchronizer, wired as in
``rtl/oxbow_plb.sv``. It runs on ``clk_core`` alone. The nets between the
pair and the rest of the block are ports of the wrapper, as the following
table shows.

==================  ========================================  ==============================
Side                Wrapper ports                             Block net leads to or from
==================  ========================================  ==============================
reset               ``rst_core_n``                            block port, synchronized
scoreboard in       ``slot_open_*``, ``walk_end_*``,          walker, formatter, list memory
                    ``wr_done_*``, ``scan_en``
scoreboard out      ``slot_filling``, ``slot_done``,          walker, formatter, registers
                    ``slot_state``
inbound AXI4        ``lst_*``                                 block ports
list memory         ``rd_valid``, ``rd_group``, ``rd_addr``,  list memory
                    ``rd_data``, ``wq_need``
registers           ``hold_timeout``, ``count_read_beat``,    registers
                    ``count_read_error``,
                    ``count_hold_timeout``
internal            ``chk_*``, ``slot_use``,                  pair only
                    ``slot_changed``
==================  ========================================  ==============================

Every path from a use-count register to a port of the block passes
through an output of the pair, because ``slot_use``, ``chk_use`` and
``chk_result`` connect the two units and nothing else. The rest of the
block is the same in the original and in each mutant, and it reads the
block's ports, ``rst_core`` and the pair's outputs. A proof that the pair's
outputs agree after reset for every input sequence is therefore sufficient
for the block's ports. It is stronger than needed, since the pair's inputs
are free here and are driven by the walker, formatter and list memory in
the block.

The job compares nothing during the 8 cycles in which ``rst_core_n`` is
held low. The pair's outputs cannot differ there either. Until
``rst_core`` is first seen high by the scoreboard, both designs run the
same logic from the same power-up. From then on the two designs differ
only in the use counts and in the copies taken from them, and a copy
reaches the rest of the pair only through ``chk_result``, which the reset
holds at ``CHECK_PROCEED``. No output of the pair depends on a use count
through logic alone.

3 Method
========

``make mutant-proofs`` (in build/mutants, or the folder that MUTANT_DIR names)
copies the pair's sources into the build folder, applies each mutation
with ``tools/mutate.py``, synthesizes the copy with the cells, register
policy and clock-gate rules of the block's own synthesis, and proves the
mutant's netlist against the original RTL of the pair. The job
(``tools/equiv/mutant_pair.yaml``) is a reset proof with ``rst_core_n``
held low for 8 cycles, ``scan_en`` held at 0, the single clock
``clk_core`` with the pulse guards on, and a budget of 1,500 s on 4
threads. A job passes only on its expected exit code, so a time-out or a
refusal fails it.

Under this claim every power-up of either design, followed by the reset,
must be matched for all inputs by some power-up of the other. A register
that the mutant never resets therefore starts from any value. The target
first checks this on a small counter (``tools/equiv/unreset_probe.sv``),
whose unreset count is either compared only with a copy of itself or also
driven to a port. The first must be proved equal and the second reported
different. A later reset in mid-run is an input like any other, and is
covered.

The earlier jobs on the whole block are kept as the target
``make mutant-block-proofs``. They are not part of ``mutant-proofs``.

4 Results
=========

The jobs of ``make mutant-pair-jobs`` gave the results in the following
table. The earlier jobs on the whole block are listed below them, and the
probe results are those of the last ``make mutant-probes``. The excerpts
of the reports are kept in ``tools/equiv/mutant_proofs.txt``.

==================================  ========  ====================================  ==========
Job                                 Expected  Result                                Wall time
==================================  ========  ====================================  ==========
probe_hidden                        equal     equal, certificate checked            22.9 s
probe_shown                         differs   differs at ``count_out[0]``           0.5 s
pair, use_count_no_increment        differs   differs at ``rd_addr[0]``             104.1 s
pair, use_count_unreset (98)        equal     no answer, relation search used up    1,018.6 s
pair, use_count_reset_odd (109)     equal     no answer, relation search used up    1,006.8 s
block, use_count_no_increment       differs   no answer, budget used up             1,799.8 s
block, use_count_unreset (98)       equal     no answer, relation search used up    1,463.8 s
block, use_count_reset_odd (109)    equal     not run                               none
==================================  ========  ====================================  ==========

On the pair the control is reported different after 104 s, at the list
memory read address ``rd_addr[0]``, with a trace from reset of 64 steps
(``difference.vcd`` in its run folder). The suspects named are the data
pins of ``u_scoreboard.use_count``. The job is therefore seen to fail on a
real change of the use count, which the two-clock block job had not
shown.

The block jobs ran with a budget of 1,800 s, which the job file now sets
to 1,500 s. The make run of the block job of mutant 98 was stopped once
its report was written, so it left no exit file and the summary lists
its exit as none.

The job of mutant 98 ended without an answer after 1,019 s of its 1,500 s
budget, with 2,565 MB at its peak and 3,446 s of processor time. The
report says that the search for a relation between the registers used up
its share, that no relation was found and that 33,360 compare points were
left undecided, among them ``count_hold_timeout``, ``count_read_beat``,
``lst_arready`` and ``lst_rdata``. Its simulation runs made paired
registers differ without any port showing it, and 456 registers of the
original stayed unknown. A use count of the mutant differs from the
original's by a constant that its start value sets, so it neither equals
nor inverts any register of the original, and the relation that the
argument of section 5 uses (count minus copy) is not of a form that the
search found.

The job of mutant 109 ended the same way after 1,007 s, with the same
33,360 points undecided and 570 registers of the original left unknown.
Its use counts differ from the original's by exactly 1 after every reset,
which is again no equality or inversion of registers.

Neither surviving mutant is proved equivalent, and no counterexample was
found for either. ``make mutant-proofs`` therefore fails, and
``make mutant-summary`` judges the last results again without running a
job.

5 Argument for Equivalence
==========================

The following argument has not been checked by a tool. Every reset of
``rst_core`` clears the valid state of every copy: ``queue_count``,
``entry_valid``, ``cur_valid``, ``cand_valid``, ``p1_valid`` and
``ar_ready_seen`` are reset, and the inbound port and the scoreboard share
that reset. A copy is therefore always taken after the last reset, from
the count of its own slot, and both designs add the same opens to that
count from then on. The difference between count and copy, modulo 256, is
the same in both designs, so every check gives the same result, and
nothing else reads the count. Under this argument both mutants are
equivalent at the ports, and the start value of the use count is not
behaviour that the testbench could check.

6 Not Run, and Known Weaknesses
===============================

The following was not run or not settled.

- ``make mutant-proofs`` was not run as a whole. Its parts were run as
  ``make mutant-pair-jobs`` and ``make mutant-probes``, and
  ``make mutant-summary`` then failed on the two pair jobs of the
  surviving mutants (exit 2 where 0 is expected) and on the block jobs.
- Mutant 109 was not run on the whole block.
- No hint relates the use counts of the two designs. The checker reads
  hints and Lean proofs as inputs, but the format of a hint is not
  documented in its installed help (the pages that the help names are not
  installed). The checker's statement command was run on the job of mutant 98 and
  wrote the Lean files of the claim into ``statement.lean/`` of its run
  folder, but no proof of it was attempted, and its interactive proof command was not
  run.
- The checker has no setting that leaves chosen registers out of the
  pairing, so the use counts could not be set aside in the search.
- The argument of section 2 for the reset cycles and that of section 5
  are not checked by a tool. The first also assumes that the power-up
  that the checker pairs with a mutant's power-up can be the same one,
  which its report does not state.
- The mutant netlists come from synthesis. A second job of each netlist
  against the mutated RTL was not run, so the results rest on synthesis
  for the mutant itself.
- The counterexample of the control was not turned into a unit-bench
  test, because the control is not a sign-off mutant. No counterexample
  exists for mutants 98 and 109, so no unit-bench test was added.

7 Third Attempt: Induction on an Open Solver
============================================

7.1 What the Two Mutants Change
-------------------------------

The mutated netlist that the sign-off mutant check writes for release
2.0's run shows that each of the two mutants changes one slot only, and
that mutant 109 is not the reset value that the earlier jobs assumed. The
check reads the flattened design, so its multiplexer is that of one
generated slot.

==============  ====  ===========================================================
Mutant          Slot  Change in the mutated netlist
==============  ====  ===========================================================
98              10    The reset select of the count is ANDed with the mutant's
                      inverted select, so slot 10 loads ``use_count + open`` in
                      reset, as ``use_count_unreset`` does for every slot
109             13    Bit 0 of the multiplexer output is ORed with the mutant's
                      select, so every value that slot 13's count loads has
                      bit 0 set, in reset and out of it
==============  ====  ===========================================================

Under mutant 109 slot 13 counts 1, 3, 5 and so on, two steps for each
open, and comes back to the same value after 128 opens where the
original needs 256. ``use_count_reset_odd`` sets only the reset value,
and the earlier proofs of section 4 therefore did not address mutant 109.
``formal/mutate_scoreboard.py`` writes both sign-off mutants as the
netlist has them (``signoff_98`` and ``signoff_109``) beside the three
readings of the earlier jobs.

7.2 Miter
---------

The miter ``formal/use_count_miter.sv`` holds two copies of the pair of
section 2 (``formal/use_count_side.sv``), one with the original scoreboard
and one with a renamed, mutated copy that the build writes into its own
folder. All inputs are shared, ``scan_en`` included, and the reset enters
through each side's own synchronizer. The miter asserts in every cycle
that the outputs of the two sides are equal, from the same power-up of
both sides. It is flattened, and then two scripts prepare it for the
solver.

============================  ===================================================================
Step                          What it does
============================  ===================================================================
clock_gate_enable.py          Moves each of the 402 flops behind the 142 clock-gate cells onto
                              ``clk_core`` with ENA or SE as its enable
share_registers.py            Reads every register of the mutant side that holds no use count
                              from the original's register, and asserts that the two next values
                              are equal (5,098 bits shared, 344 kept on each side)
clock_gate_lemma.sv           Proves the enable against the gate's latch, with the clock toggling
                              at every solver step, and fails when SE is left out of the enable
============================  ===================================================================

Sharing is a speculative reduction. While every asserted next value
agrees, the reduced miter steps exactly as the full one does, so a proof
of the reduced miter carries over and its first failing assertion is a
real difference. Without it the solver had to prove the two sides equal
bit by bit, and did not finish the second step of the base case in 20
minutes with the gate latches, or the second frame of a bounded search in
5 minutes with the enables.

7.3 Invariant
-------------

The offset of a copy is the difference between the two sides' copies. It
must equal the difference between the two sides' counts of the copy's
slot, modulo 256. The invariant states this for the burst in the current
stage, the issue stage, the candidate register, every AR queue entry
below ``queue_count`` and every valid hold entry. Until the first reset
it holds for every copy, valid or not, since both sides have run the same
logic from the same power-up. The offset is read off the two counts, so
no constant per slot is needed, and mutant 98 may take a new offset at
each reset because the reset clears every valid flag on the same edge.
Six facts of the original's inbound port after reset complete the
induction, as the table shows.

==================  ==================================================================
Assertion           Statement
==================  ==================================================================
queue_flag_kept     ``queue_nonempty`` equals ``queue_count != 0``
queue_room_kept     ``queue_count + ar_ready_seen + ar_ready_q`` is at most 8
busy_queued         ``head_busy`` implies a nonempty AR queue
current_busy        A current burst from the queue head implies ``head_busy``
issue_busy          An issued beat from the queue head implies ``head_busy``
issue_before        A valid current burst and a valid issue stage hold the same burst,
                    and the issue stage is not its last beat
==================  ==================================================================

Each of the last five was added after a failed induction step showed an
unreachable state of the inbound port without it.

7.4 Results
-----------

``make formal-use-count`` builds and runs every job, the clock-gate lemma
included, and ``make formal-summary`` judges the last results. A job
passes only on its expected status, so a time-out, an error or an
undecided induction fails it. Prove jobs run k-induction with
``smtbmc yices`` at depth 1, and search jobs a bounded search of the same
miter with ``abc bmc3``. The lemma and the search jobs ran through
make. The two prove jobs ran by hand, as section 7.6 says.

==========================  ============================  ========  ==============================  ===========
Job                         Mutation and switches         Expected  Result                          Wall time
==========================  ============================  ========  ==============================  ===========
gate_lemma_right            none                          PASS      PASS                            1 s
gate_lemma_wrong            SE left out                   FAIL      FAIL at step 1                  1 s
search_no_increment         ``use_count_no_increment``    FAIL      FAIL, offset at step 1          31.5 s
claim_no_increment          same, claim only              FAIL      FAIL, ``chk_result`` at step 1  30.7 s
wrong_offset_98             ``signoff_98``, offset 0      FAIL      FAIL, queue offset at step 4    33.1 s
search_109                  ``signoff_109``               FAIL      FAIL, offset at step 1          37.9 s
reuse_109                   ``signoff_109``, sequence     FAIL      FAIL, ``chk_result`` step 174   95.7 s
reuse_98                    ``signoff_98``, sequence      PASS      PASS, no difference             68.6 s
prove_98                    ``signoff_98``                PASS      no answer, stopped at 1,500 s   1,500 s
prove_reset_odd             ``use_count_reset_odd``       PASS      no answer, stopped at 1,610 s   1,610 s
prove_unreset               ``use_count_unreset``         PASS      not run
==========================  ============================  ========  ==============================  ===========

The search jobs of ``signoff_109`` and ``use_count_no_increment`` fail
the offset invariant at step 1, before any reset, because an open or a
walk end then moves the two counts apart by more than an offset.
``claim_no_increment`` leaves the invariant out and fails on the next
value of ``chk_result``, which by the argument of section 7.2 is a real
difference of the two sides. The deliberately wrong invariant, which
states that the copies of the two sides are equal, fails at step 4. There
a copy of slot 10 enters the AR queue after mutant 98 has kept its count
(32 against 0) through the reset.

7.5 Counterexample of Mutant 109
--------------------------------

``reuse_109`` drives the pair with a fixed sequence (``REUSE_SEQUENCE``
in the miter) and fails at cycle 174. There the burst of slot 13 is
checked with the copy it took when it was accepted. The original's count is 128
against a copy of 0, so it loads ``CHECK_ERROR``, while the mutant's
count has come back to 1 against a copy of 1 and it loads ``CHECK_HOLD``.
The original then returns an SLVERR beat for ID 2 and the mutant holds
the burst. ``reuse_98`` runs the same sequence on mutant 98 and finds no
difference in 200 cycles.

At the ports of the block the same sequence reads as follows. A bench
test of it must catch mutant 109.

#. Reset the block, and hold ``lst_rready`` low from then on.
#. Issue a read with ``lst_arburst`` FIXED and ``lst_arlen`` 7. Its beats
   are answered SLVERR without a check, and six of them fill the output
   register and the output FIFO, which stops the inbound port.
#. Issue a read of slot 13, line 0, INCR, 64-byte beats, ``lst_arlen`` 0
   and another ID. It waits in the AR queue with slot 13's use count.
#. With ``lst_rready`` still low, run 128 commands that name slot 13,
   each to its status before the next, since a command to a FILLING slot
   is refused. Short PRP lists keep each walk short.
#. Raise ``lst_rready``. The design returns SLVERR for the read of slot
   13, because its list was replaced 128 times. Under mutant 109 the use
   count matches again, and the read returns OKAY with the data of the
   last list.

The sequence was run on the pair only. It was not run on the whole block
or in a simulator.

7.6 Not Run, and Known Weaknesses
---------------------------------

- Neither ``prove_98`` nor ``prove_reset_odd`` was decided. Both were
  run from a build of the same inputs outside ``make``, because the make
  jobs were added later. The base case of ``prove_98`` passed in 134 s,
  and its induction step was still open when its limit of 1,500 s ended
  it. The induction step of ``prove_reset_odd`` was stopped after 1,610 s
  to stay within the time of the work. Mutant 98 therefore stays
  undecided, and ``make formal-use-count`` fails on both jobs. ABC's PDR
  on the same reduced miter, with all outputs folded into one and the
  equal registers merged, did not finish its first frame in 4 minutes.
- ``prove_unreset`` was not run, to stay within the thread budget.
- The sign-off draw is unchanged and keeps counting both mutants as
  survivors. Mutant 109 is not equivalent and needs a bench test, as in
  section 7.5.
- The control fails only from a power-up before any reset. A sequence
  that shows it after reset, as ``reuse_109`` does for mutant 109, was
  not added.
- The output difference of ``reuse_109`` follows from ``chk_result`` by
  the design, and was not itself reached by the solver, because the
  reduced miter stops at the first difference and the full miter did not
  get past its first step.
- ``scan_en`` is a free input of the miter, so the proof also covers scan
  shifting with the clock gates open. The enable replacement is proved
  for one gate and one flop, not for the whole miter.

8 Mutant 109 in Release 2.2
===========================

8.1 Claim
---------

Release 2.2 flags every read record of a slot when that slot's use count
wraps from 255 to 0 after the record's count was taken, and the read check
answers ERROR on a set flag. Mutant 109 (``signoff_109``) sets bit 0 of
every value that slot 13's count loads. From any reset on, the mutant's
count of slot 13 is therefore 2U+1 (mod 256), where U is the design's
count, and the mutant's count wraps at every 128th open. Both wraps set the
flag of a waiting record, so the read of section 7.5 is answered SLVERR by
both designs. By reading, the mutant then changes no port of release 2.2
(Oxbow-PLB Logic Patch of Release 2.2, section 3). This section proves
that for the scoreboard and inbound pair, and the argument of section 2
carries it to the block's ports.

The claim differs from that of section 7 in two ways:

- Both sides start from one power-up in which the reset synchronizer
  already holds ``rst_core`` high. Mutant 109 changes slot 13's count
  before the first reset too, so the cycles from power-up to the first
  ``rst_core`` are not covered. A later reset is an input, and is covered.
- ``scan_en`` is held at 0. With ``scan_en`` high, the RTL opens the key
  gates of the hold table but leaves the wrap flags to their own logic, so
  a hold entry can take a new record's key and count under the flag of the
  old record. Real shifting moves every flop through the chains, which the
  RTL model does not show. The claim is therefore one of functional mode.

8.2 Invariant
-------------

A record is taken at count c with the design's flag f and, in the mutant,
with count c' and flag g. Records of every other slot hold the same count
and flag in both designs, and every other count is equal. For a record of
slot 13, the following table gives the terms of ``record_kept`` in
``formal/use_count_miter.sv`` (define ``INVARIANT_109``). U is the
design's current count of slot 13. Each term is asserted for the current
burst, the issue stage, the candidate register, every AR queue entry below
``queue_count`` and every valid hold entry, and the facts of the
inbound port in section 7.3 are kept.

==================  =================================================  ================================
Term                Statement                                          Reason
==================  =================================================  ================================
count_kept          the mutant's count is 2U+1                         the mutation, from reset
copy                c' equals 2c+1                                     taken from the counts
flag order          f implies g                                        an open from 255 sets both
design below        without f, U is at least c                         U has not wrapped since c
no early flag       without f and with U equal to c, g is clear        no open since c was taken
same half           without g, U[7] equals c[7] and U[6:0] >= c[6:0]   no open from 127 since c
==================  =================================================  ================================

With these terms the two checks agree. The design answers ERROR on U not
equal to c or on f, and the mutant on U[6:0] not equal to c[6:0] or on g.
With f set both flags are set. With f clear and g set, U differs from c.
With both clear, U and c lie in the same half, so the two comparisons give
the same answer. ``reset_from_start`` asserts that only the first step
precedes the reset, so the induction step cannot start from a state before
it.

8.3 Changes to the Setup
------------------------

The following changes were made to ``formal/`` for these jobs.

============================  ================================================================
File                          Change
============================  ================================================================
formal.mk                     ``FORMAL_RTL_DIR`` (default rtl) names the RTL folder, and a job
                              whose fifth word is eco reads the patched copy of ``make eco-rtl``
                              with ``WRAP_FLAGS`` set. A new job kind, induct, is described
                              below. Each job writes its verdict into ``verdict``, which
                              ``make formal-summary`` reads. ``FORMAL_LIMIT`` is 1,800 s.
use_count_side.sv             Connects ``chk_wrapped``, ``wrap_valid`` and ``wrap_slot`` under
                              ``WRAP_FLAGS``
use_count_miter.sv            Wrap flags of both sides (0 for release 2.1), the invariant of
                              section 8.2, the wrong invariant ``WRONG_109`` and the
                              functional-mode assumption ``SCAN_OFF``
share_registers.py            ``--wrap-flags`` keeps the 27 flag bits of each side apart
                              (5,098 bits shared, 371 kept)
mutate_scoreboard.py          Finds each mutated line by its text, which must occur exactly
                              once, since the patched copy has four more lines above it
use_count.sby                 Maps muxes, shifts and logic cells to single bits before the
                              last optimization, so that the mutant's shared bits merge with
                              the original's where a wide cell also carries a kept bit
============================  ================================================================

The bit-level mapping leaves two of the shared-register assertions of
``share_registers.py`` open, those of ``chk_result`` and
``count_hold_timeout``. All others fold to a constant. Even so, the
induction step of ``smtbmc yices`` on the miter of ``prove_109_eco`` gave
no answer within 900 s. Two runs by hand on the same miter did not finish
within 900 s either: the induction step of ``smtbmc z3``, and ABC's PDR on
the outputs one by one, which proved 27 of them. An induct job therefore runs a bounded
search of depth 2 with ``abc bmc3`` as its base case, and then ABC's
induction (``fold; strash; orpos; ind -F 2``) on the AIGER model that the
search wrote. It passes only when the search passes and ABC reports the
networks equivalent. A time-out, an error or an undecided step fails it.

8.4 Results
-----------

The jobs were run through ``make formal-job-NAME`` from commit c657ff9
with the changes of section 8.3, at most three side by side and each on
one thread. Wall times are those of the search, plus that of ABC's
induction for an induct job. The following table gives the results.

=================  ==================================  ========  ===================================  ================
Job                Mutation, defines and RTL           Expected  Result                               Wall time
=================  ==================================  ========  ===================================  ================
prove_109_eco      ``signoff_109``, invariant, 2.2     PASS      PASS, step proved by ABC             19.8 s + 608.8 s
prove_109_rtl      ``signoff_109``, invariant, 2.1     UNKNOWN   UNKNOWN, step fails                  19.2 s + 0.2 s
prove_109_scan     ``signoff_109``, ``scan_en`` free   UNKNOWN   UNKNOWN, step fails                  19.3 s + 0.2 s
wrong_109_eco      ``signoff_109``, ``WRONG_109``      FAIL      FAIL, ``count_kept`` at step 2       19.4 s
reuse_109_eco      ``signoff_109``, sequence, 2.2      PASS      PASS, no failure in 200 steps        913.5 s
reuse_109_rtl      ``signoff_109``, sequence, 2.1      FAIL      FAIL, ``queue_kept`` at step 158     547.0 s
=================  ==================================  ========  ===================================  ================

On release 2.1 the induction step fails because no flag marks a wrap. An
earlier run of the same miter with ``smtbmc yices`` showed the state in
2 s: a record of slot 13 enters the issue stage at count 255 as the slot
opens, so the design's count becomes 0 below the copy with no flag set.
The wrong invariant states the reading of ``use_count_reset_odd`` (the
mutant's count one above the design's) and fails at the second step, on
the first open of slot 13 after the reset. The first run of
``prove_109_eco`` left ``scan_en`` free and failed its induction step in
2 s on hold entry 14. That entry held a record of slot 13 with the
mutant's flag set, and ``scan_en`` opened its key gate, so the entry took
the head's record of slot 1 under the old flags. That run led to
``SCAN_OFF``.

The two reuse jobs drive the sequence of section 7.5 with the invariant in
place. On release 2.2 no assertion fails in 200 steps, so the invariant
and the claim hold along the trace on which release 2.1 differs. On
release 2.1 the invariant fails at step 158, the step after the 128th open,
on the bursts of slot 13 in the AR queue and the current stage, 16 steps
before ``reuse_109`` sees ``chk_result`` differ. Together with
``prove_109_rtl`` this shows that the same invariant, read against the RTL
without wrap flags, is false there and not merely too weak.

8.5 Not Run, and Known Weaknesses
---------------------------------

- The induction step rests on ABC's ``ind`` command, whose handling of the
  folded constraints is taken from its own output. The steps of
  ``prove_109_rtl`` and ``prove_109_scan`` show that it can fail on this
  miter. No independent check of the proof, such as an invariant given
  back to a second solver, was made.
- The claim does not cover the cycles before the first reset, nor
  ``scan_en`` high. Whether the difference under ``scan_en`` can reach a
  port from reset, through scan shifting of the real chains, was not
  examined.
- The shared-register reduction and the clock-gate enables of section 7.2
  are used as they stand. The argument of section 2 that carries the
  pair's result to the block's ports is not checked by a tool.
- ``make formal-use-count`` fails, because ``prove_98``, ``prove_unreset``
  and ``prove_reset_odd`` reach the 1,800 s limit (section 8.6).
- The sign-off draw still counts mutant 109 as a survivor in release 2.2.

8.6 The Whole Suite Again
-------------------------

``make -j 3 formal-use-count`` was then run as a whole at commit 1ec239d
with the changes of section 8.3, which land with this section, while a release run used four other threads. ``make formal-summary`` gave
the following lines. Every job of mutant 109 and every control gave its
expected verdict. The three prove jobs of section 7 reached the limit of
1,800 s, as ``prove_98`` and ``prove_reset_odd`` were undecided before and
``prove_unreset`` was not run, so the bit-level mapping decided none of
them either. The search's wall time of an induct job is given, and ABC's
induction of ``prove_109_eco`` took 632 s more.

.. code-block:: text

   job                    mutation                 expected status   wall_s   result
   prove_98               signoff_98               PASS     TIMEOUT  1801.99  FAIL
   prove_unreset          use_count_unreset        PASS     TIMEOUT  1801.61  FAIL
   prove_reset_odd        use_count_reset_odd      PASS     TIMEOUT  1801.35  FAIL
   search_109             signoff_109              FAIL     FAIL     26.06    pass
   search_no_increment    use_count_no_increment   FAIL     FAIL     27.51    pass
   claim_no_increment     use_count_no_increment   FAIL     FAIL     23.17    pass
   wrong_offset_98        signoff_98               FAIL     FAIL     26.90    pass
   reuse_109              signoff_109              FAIL     FAIL     71.04    pass
   reuse_98               signoff_98               PASS     PASS     46.86    pass
   prove_109_eco          signoff_109              PASS     PASS     22.71    pass
   prove_109_rtl          signoff_109              UNKNOWN  UNKNOWN  20.63    pass
   prove_109_scan         signoff_109              UNKNOWN  UNKNOWN  20.42    pass
   wrong_109_eco          signoff_109              FAIL     FAIL     20.15    pass
   reuse_109_eco          signoff_109              PASS     PASS     966.96   pass
   reuse_109_rtl          signoff_109              FAIL     FAIL     564.58   pass
   gate_lemma_right       none                     PASS     PASS     none     pass
   gate_lemma_wrong       none                     FAIL     FAIL     none     pass

9 Release 2.3
=============

Release 2.3 changes the sequencer of the inbound unit (Oxbow-PLB
Specification, section 13, the eighth change), which the miter holds on
both sides. ``make -j 3 formal-use-count`` was run at commit 0a9d5a7, with
the jobs of the wrap flags reading rtl/ and the jobs of release 2.1
reading that release's units from commit 954a524, while a release run
used four other threads. Every control and every search or reuse job gave
its expected verdict, and so did both jobs on release 2.1's units. The
prove jobs of mutant 98 and the two reset mutants reached the 1,800 s
limit as before.

``prove_109_eco`` did not pass. Its base case passed, and ABC's induction
step ended UNDECIDED at depth 2 after 0.30 s, where on release 2.2 it was
proved in 632 s, so the invariant of section 8 is not inductive on the new
sequencer. The new selects take a hold candidate on a registered
``cand_usable`` and the burst behind the queue head on a registered
``queue_many``, and the invariant binds the candidate's and the queue's
records only through ``cand_valid`` and ``queue_count``. Two claims that
tie them (``usable_valid`` and ``queue_many`` in
formal/use_count_miter.sv, under the wrap flags only) were added and
the job run again: the step was UNDECIDED at depth 2 after 0.96 s. ABC's
induction at depths 3 and 4 on the same model gave no answer within 900 s
each (run by hand on the job's AIGER file). No trace of the failing step
was obtained, since yices gave no answer on the step within 900 s.

The summary of the suite is given below, with ``prove_109_eco`` as run
again with the two added claims.

.. code-block:: text

   job                    mutation                 expected status   wall_s   result
   prove_98               signoff_98               PASS     TIMEOUT  1801.73  FAIL
   prove_unreset          use_count_unreset        PASS     TIMEOUT  1802.17  FAIL
   prove_reset_odd        use_count_reset_odd      PASS     TIMEOUT  1801.93  FAIL
   search_109             signoff_109              FAIL     FAIL     32.83    pass
   search_no_increment    use_count_no_increment   FAIL     FAIL     33.81    pass
   claim_no_increment     use_count_no_increment   FAIL     FAIL     29.21    pass
   wrong_offset_98        signoff_98               FAIL     FAIL     31.95    pass
   reuse_109              signoff_109              FAIL     FAIL     95.96    pass
   reuse_98               signoff_98               PASS     PASS     62.34    pass
   prove_109_eco          signoff_109              PASS     UNKNOWN  31.48    FAIL
   prove_109_rtl          signoff_109              UNKNOWN  UNKNOWN  28.35    pass
   prove_109_scan         signoff_109              UNKNOWN  UNKNOWN  21.52    pass
   wrong_109_eco          signoff_109              FAIL     FAIL     22.74    pass
   reuse_109_eco          signoff_109              PASS     PASS     1353.47  pass
   reuse_109_rtl          signoff_109              FAIL     FAIL     793.23   pass
   gate_lemma_right       none                     PASS     PASS     none     pass
   gate_lemma_wrong       none                     FAIL     FAIL     none     pass

Mutant 109 is therefore unproved on release 2.3. The reuse sequence of
128 opens still passes on it (``reuse_109_eco``) and fails on release
2.1's units (``reuse_109_rtl``), and sign-off's draw counts it a survivor.

10 Release 2.4
==============

Release 2.4 replaces the scoreboard's ``slot_changed`` by its slot and
line events and adds the pre-check port (Oxbow-PLB Specification, section
13, the ninth change). The jobs of the wrap flags connect the new ports,
and the miter compares ``slot_event``, ``line_event_valid`` and the two
written-slot registers where it compared ``slot_changed``. Two jobs were
run on rtl/ at commit b4b3374 (``make formal-job-wrong_109_eco`` and
``make formal-job-prove_109_eco``), and no other job of the suite.

``wrong_109_eco`` found its failing assertion at step 2, as it must.
``prove_109_eco`` ended UNKNOWN, its base case passing in 27.8 s and ABC's
induction step undecided after 1.1 s, as on release 2.3, so mutant 110 of
the control draw stays unproved.
