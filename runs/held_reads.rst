=========================================
Oxbow-PLB Reads Held Across Many Opens
=========================================

1 Test
======

The run held_reads checks the rule of Oxbow-PLB Interface, section 5.3,
that a read accepted while a slot holds one list is never answered with a
line of a later list of that slot, whatever the number of opens. With
``+held_read_opens`` the reuse run of the testbench starts with two phases
of this test, before its own slot reuse cases. Each phase stops the inbound
port with ``lst_rready`` low behind a 32-beat FIXED burst and runs 512
rounds, each of which opens every slot of the phase once. All opens but the
last are zero-length commands, and the last round gives each slot a real
one-page list, so that a stale OKAY carries a line of the newest list.

One-beat reads of line 0 are accepted before round 1 and after rounds 255,
256 and 257, so that they wait in the AR queue across 512, 257, 256 and 255
opens. A read of a FREE slot with a second read of the same ID behind it
puts that second read in the hold table, where it waits until the FREE slot
opens after the last round. HOLD_TIMEOUT is 65,535 during the test, and the
run checks that no hold timed out. The slots of the reads are given in the
following table.

======== ============================== ===================================
Phase    AR queue (512, 257, 256, 255)  Hold table
======== ============================== ===================================
1        0, 5, 10, 15                   3 (256 opens), behind FREE slot 12
2        15, 6, 11, 1                   7 (257 opens), behind FREE slot 13
======== ============================== ===================================

Each read is accepted while its slot is FREE or holds an empty list, so
SLVERR is its only legal answer whenever the design checks it. The
expected response of every read comes from the reference model's read
check, which counts opens without a wrap (model/plb_model.py, and the
model test model/tests/test_held_reads.py, which replays the same layout).
The testbench implements that rule on the list numbers that it keeps for
every read, and prints one line for each read.

2 Results
=========

The run was made on the RTL of release 2.1 (design.json with
``+held_read_opens`` at commit 24d2b75, sign-off's bench check) and on the
patched copy of release 2.2 (eco/design.json at commit e1dc314). The
following lines come from the two logs.

.. code-block:: text

   release 2.1
   BENCH FAIL [reuse] core cycle 13331, 13331800: held read of slot 0 after 512 opens (AR queue, ID 0x40): OKAY with the newest list's line, expected SLVERR
   held read: slot  0, 512 opens, AR queue  : OKAY, expected SLVERR
   held read: slot 15, 512 opens, AR queue  : OKAY, expected SLVERR
   held read: slot  5, 257 opens, AR queue  : SLVERR, expected SLVERR
   held read: slot  6, 257 opens, AR queue  : SLVERR, expected SLVERR
   held read: slot 10, 256 opens, AR queue  : OKAY, expected SLVERR
   held read: slot 11, 256 opens, AR queue  : OKAY, expected SLVERR
   held read: slot  1, 255 opens, AR queue  : SLVERR, expected SLVERR
   held read: slot 15, 255 opens, AR queue  : SLVERR, expected SLVERR
   held read: slot  3, 256 opens, hold table: OKAY, expected SLVERR
   held read: slot  7, 257 opens, hold table: SLVERR, expected SLVERR

   release 2.2
   held_read_opens: 10 of 10 reads held across 255 to 512 opens answered as the model gives, 2 of them in the hold table
   reuse: a read of each of 16 slots, held behind a FIXED burst, checked after 128 opens
   BENCH PASS

On release 2.1 the six reads held across 256 and 512 opens returned OKAY
with the newest list's line, and the four held across 255 and 257 opens
returned SLVERR, as the 8-bit use count predicts. The run stood in
signoff/pending with that figure until the fix landed. On the patched copy
all ten return SLVERR, and the other eleven runs keep their figures (968,
968 and 516 beats per 1,000 cycles, first data in 5 cycles).

The test takes 26,508 core cycles, 0.7 s of processor time in the
Verilator build. In the release 2.2 configuration's fault table, the
patched copy with the check of release 2.1 (tests/faults/scoreboard_2_1.patch)
must fail this run.

3 Limits
========

Only one-beat reads of line 0 are held, and all opens but the last are
zero-length commands. No read waits across more than 512 opens or across a
core reset. The AR-queue reads wait until after the opens only because the
inbound sequencer keeps a streaming burst, which the interface does not
promise; a design that checked them earlier would still answer SLVERR and
pass without meeting the wrap. The failure on release 2.1 shows that on this
RTL the check comes after the opens. The test's own layout checks (counts
covered by two slots, a hold-table read, no time-out) were not seen to fail.
The held reads in the hold table are also held for their own FREE slot.
