=================================
Oxbow-PLB Metal Fix fix_first
=================================

1 Fix
=====

fix_first is the first fix made on release 1.2 in the metal and via
layers alone. It adds the term ``dir_entry[7]`` to the fault condition of
the directory beat (Oxbow-PLB Specification, section 13, fifth change),
so that a directory entry with bit 7 set ends the walk with PAGE_FAULT.
The stage is ``make fix`` (flow/metal_fix.mk and flow/metal_fix.tcl) at
commit 62ec8a1. Its start is release 1.2's layout after the ECO stage,
rebuilt by the release's own ``make eco`` from an export of commit c7a4d0b
in ``build/fix/release_1_2/``. The rebuild took 16 minutes, and its DEF
and database equal those of release 1.2's own release run byte for byte.
Its GDS differs from that run's only in the date words of its BGNLIB and
BGNSTR records, so the stage checks it against flow/release_1_2.sha256
with those words zeroed, and the check passed.

2 Netlist change
================

The synthesized netlist of release 1.2 forms the fault condition in one
OR gate, ``_073776_`` (OR2x4), whose input B takes the QN net of
``dir_entry[0]``. The QN net of ``dir_entry[7]`` and the inverter
``_073073_``, which gives ``dir_entry[0]`` to the walk-cache write data,
lie 8 to 30 um away. The stage finds these cells from the two registers,
refuses a netlist in which the QN net of ``dir_entry[0]`` has other than
one inverter and one OR gate, and makes the following connections with the
spare cell ``spare_54_nand_0`` of module 54:

- A from ``dir_entry[0]`` (net ``_028774_``, the inverter's output), lifted
  off ``spare_54_hi``
- B from ``~dir_entry[7]`` (net ``_012835_``, the register's QN), lifted
  off ``spare_54_hi``
- Y on the new net ``fix_dir_unusable``, which takes input B of
  ``_073776_`` off ``_012828_``

The gate's input is then ``~dir_entry[0] | dir_entry[7]``, so its output
is the new fault condition. No cell was added, removed, resized or moved:
the stage compares the master, place, orientation and status of all
217,312 instances, fill and taps included, before and after.

3 Routing
=========

The wires of the five nets whose pins changed were removed, and the
router's incremental global and detailed routing routed them again in
1.6 s with no marker. The nets are given in the following table, which
flow/fix_record.py wrote from the start and fixed DEF. Every other net,
the supply wiring, the components and the pins are equal to the start's.

.. include:: fix_record_fix_first.inc

In all, 24.3 um of signal wire and 13 vias were added. The new wiring lies
on M2 to M6 and V1 to V5, and nothing on M1 or M7 changed.

4 Frozen check
==============

The first whole sign-off run on the fix (``--only`` without the bench
checks) failed its frozen check, because its ``layers`` list named the
layers that the fix may change, while the check holds the layers that
it names. A second attempt held M1 and failed on the five new or removed
VIA12 cuts, which the check counts as M1 changes though the M1 mask is
unchanged. The [frozen] section therefore holds no routing layer and keeps
ports, clock tree, placement, base layers, pins, pin order and outline. On
that section the check passed 7 of 7 items with 0 cells added, removed,
resized or moved and 5 nets rerouted, and no except list was needed.

5 Mask comparison
=================

checks/mask_compare.py compared the fixed GDS with release 1.2's, layer by
layer, as an XOR of each layer of the flattened top cell (40 layers in
379 s). Every layer below V1, the front-end layers, V0 and M1 included,
has zero XOR area. The layers that differ are given in the following
table. V6 and M7 were allowed to change and did not.

=====  ==============  =====  ==============
Layer  XOR area (um2)  Layer  XOR area (um2)
=====  ==============  =====  ==============
V1     0.0055          M2     0.1461
V2     0.0091          M3     0.4068
V3     0.0060          M4     1.0486
V4     0.0092          M5     0.2423
V5     0.0015          M6     0.4316
=====  ==============  =====  ==============

A mask set for the fix therefore changes ten masks, V1 to V5 and M2 to M6.

6 Timing
========

The router's timer, on its own extraction, gave the same worst slacks on
the start and the fixed layout (setup +72.0 ps at the slow corner, hold
+7.4 ps at the fast corner). The paths through the new gate run from
``dir_entry[0]`` through the fault gate to 223 ends of the walker. With
the parasitics and SDC of the whole sign-off run (``make fix-paths``) the
worst of them has +423.6 ps of setup slack at SS (end
``u_walker.fill_root[27]``) and +103.1 ps of hold slack at FF (end
``u_walker.stop_code[1][3]``). The gate's output slew at SS is 83.0 ps on
26 um of wire and 5.8 fF. No timing repair was needed, so no further
spare cell was used.

7 Not checked
=============

The stage reroutes only the changed nets, and the router was seen to move
no other wire in this run (the record check compares every net). Nothing
in the router guarantees that for a later fix, and the record check
fails the stage if it happens.
