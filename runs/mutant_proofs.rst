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
