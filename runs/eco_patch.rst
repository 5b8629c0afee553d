====================================
Oxbow-PLB Logic Patch of Release 2.2
====================================

1 Patch
=======

The release 2.2 fix is a patch of the RTL (eco/use_count_wrap.patch), so
its gates on the routed database of release 2.1 must be found. No tool
computes such a patch, so flow/eco_patch.py compares a synthesis of the
patched copy (``make eco-synth``, the same script and libraries as the
release) with the routed netlist of release 2.1 (``make eco-patch``, run
eco_patch at commit e1dc314).

Registers, ports and macro pins pair up by name, and every net of both
netlists is simulated from the same 16,384 random values of registers,
ports and macro outputs, in blocks of 64 with a bias of their own, with
``scan_en`` held at 0. A net of the new netlist takes the routed net with
the same values and the same registers behind it (a cut point), or its
complement through a new inverter. The patch is the new netlist's gates
between the cut points and the registers that are new or whose next state
changed. Random values seldom make the two 8-bit counts of the check
equal, so ``u_scoreboard.chk_result`` is named as changed. Routed gates
that only the moved pins kept alive are removed. The figures of the patch
are given in the following table.

============================================  ===========================
Figure                                        eco_patch
============================================  ===========================
New registers                                 27 (``u_inbound.*_wrapped``)
Changed register inputs                       2 (``chk_result[0:1]/D``)
Cells added                                   340 (54 of them inverters)
Cells removed                                 13
New nets                                      367
Cut points on routed nets                     460
Run time                                      25 s
============================================  ===========================

Most added cells (124 AO32 and 20 OA332) select the slot of the record
that a flag follows, because the synthesis of the patched copy built its
own selection, whose nets equal no routed net.

2 Proof
=======

The routed netlist with the patch applied as text (clocks on the port) was
proved equal to the patched RTL by the equivalence checker (``make
equiv-eco-patch``, the job of the block's other equivalence runs, 20 s):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free ...

The same job on a copy with the nets of the two changed pins swapped found
a difference at a list-memory enable in 2.5 minutes (``make
equiv-eco-patch-bad``, verdict NOT-EQUIVALENT). A first bad copy, the
patched netlist with the two pins left on their old nets, ended
INCONCLUSIVE after 1,380 s, because it differs from the RTL only after 256
opens of a slot, and was replaced by the swapped copy.

3 Function checks of the patched copy
=====================================

Sign-off's function checks of the release 2.2 configuration ran on the
patched copy at commit e1dc314 (run func22, ``--only
lock,design,bench,coverage,mutants``). Bench 16 of 16 with the figures of
release 2.1, coverage 100% of lines and branches, and mutants 29 of 30 and
18 of 20 against bars of 26 and 14. The survivors are mutant 17 (all),
which survives on release 2.1 too, and mutants 98 and 109 of the control
draw, both in the reset of the scoreboard's use count.

Mutant 109 is caught on release 2.1 by the reuse run and is not caught on
2.2. It sets bit 0 of every value that slot 13's count loads, so the count
steps 1, 3, 5 up to 255 and back to 1 and repeats after 128 opens. Each
repeat follows an open from 255, which the fix takes as a wrap, so a read
that waits across 128 opens is flagged and answered SLVERR, as on the
design. By reading, the count reaches the ports only through the read
check, so the mutant may change no port of release 2.2, and no bench run
can catch it. A fourth proof shows, for the scoreboard and inbound pair in functional mode and from a power-up already in reset, that the mutant changes no output of release 2.2: k-induction over an invariant of slot 13's records, whose step ABC's induction proved in 632 s after yices gave no answer in 900 s; the same job fails on release 2.1's RTL and with a wrong invariant (Oxbow-PLB Proofs of the Use-Count Mutants, section 8). A fault entry for it was tried in
the release 2.2 fault table and was not caught (16 of 16 bench items pass
on the mutant, 176 s), so the table leaves it out.

The fault table of the release 2.2 configuration was run with ``--only
faults`` (3 minutes at ``-j 4``). Mutant 23, the walker without its
large-page term and the ring run at 8,000 ps were each caught by the run
that they name. The check of release 2.1 in the patched copy
(tests/faults/scoreboard_2_1.patch) was added afterwards and is first run in
the whole sign-off of release 2.2.
