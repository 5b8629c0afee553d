==============================
Oxbow-PLB Release 1.3
==============================

1 Release
=========

Release 1.3 of oxbow_plb is declared on commit 5946d9e. It is the fix of
release 1.2 (commit c7a4d0b) in the metal and via layers alone: a
directory entry with bit 7 set now ends the walk with PAGE_FAULT, as a
non-present entry does, and is never installed in the walk cache
(Oxbow-PLB Specification, section 13, fifth change). Its layout is
release 1.2's layout with one spare cell connected and five nets routed
again (Oxbow-PLB Metal Fix fix_first). Every cell, fill and tap cells included,
keeps its master, place and orientation. Release 1.1 is commit 800179e and
release 1.0 is commit 91c0f73.

The release steps were run from a clean checkout of commit 5946d9e, with
the build folder a link to an empty cache folder, one after the other:
``make test`` with an empty HOME, as CI runs it, ``make signoff
SIGNOFF_ARGS=--record``, ``make views``, ``make views-compare`` and
``signoff run signoff/oxbow_plb.toml --release --out build/release``. No
other run shared the machine with them. ``make signoff`` first rebuilt
release 1.2's layout from an export of commit c7a4d0b, checked it against
the release's checksums, and then ran the fix stage on it. Their verdicts
are given in the following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (1,068 s, empty HOME)
``make signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 30 checks passed (record written), own checks 18 of 18
                                           (65 minutes, release 1.2 rebuilt from its commit, then the fix)
``make views``                             views: PASS (every view built and checked, 7 s; built by make signoff)
``make views-compare``                     inputs equal within 0.01 ps, outputs 4.3 to 8.1 ps pessimistic (31 s)
``signoff run ... --release``              SIGNOFF PASS, 31 checks passed (record 19 of 19), nothing open (69 minutes at -j 4)
=========================================  ====================================================================

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 1.2. The skew figures come from
the project's clock-tree check in that run, and the slack through the fix
from ``make fix-paths`` on that run's parasitics.

==================================  ==================================  ==================================
Figure                              Release 1.2                         Release 1.3
==================================  ==================================  ==================================
Power, sustained workload (TT)      83.9 mW (estimate)                  83.9 mW (estimate)
Functional placed cells             81,973                              81,973
Spare cells                         1,072 in 67 modules, none in use    1,072 in 67 modules, 1 in use
Sign-off's placed cells             83,045                              83,045
Setup, worst of modes and corners   +91.6 ps (func, SS)                 +91.6 ps (func, SS)
Hold, worst of modes and corners    +7.3 ps (FF, ring input)            +7.3 ps (FF, ring input)
Paths through the fix               no fix                              +423.6 ps at SS, +103.1 ps at FF
Static drop                         VSS 1.77%, VDD 1.37% (estimate)     VSS 1.77%, VDD 1.37% (estimate)
``clk_core`` insertion at SS        288.3 ps, skew 50.7 ps              288.3 ps, skew 50.7 ps
``clk_core`` skew at FF             38.6 ps                             38.6 ps
Clock-pin slew at TT                47.9 ps                             47.9 ps
Wire length                         922,833 um                          922,857 um
Synthesized cells (size check)      68,700 (release 1.2 RTL)            68,811 (new RTL)
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Frozen against release 1.2          not judged                          7 of 7; 0 cells changed, 5 nets
Bench                               968 leaf, 969 read, 517 SGL, 5      968 leaf, 969 read, 517 SGL, 5
Coverage, mutants                   100% and 100%, 29/30 and 18/20      100% and 100%, 29/30 and 18/20
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
==================================  ==================================  ==================================

3 Change list
=============

The fix's change list is given below. The stage, its checks and the first
build of it are described in Oxbow-PLB Metal Fix fix_first, and the spare
cells of every fix are listed in Oxbow-PLB Specification, section 14.6.

Spare cells used, by module:

=======  ==========  ====================  =====================  ==================================================
Module   Unit        Spare cell            Cell                   Connections
=======  ==========  ====================  =====================  ==================================================
54       u_walker    ``spare_54_nand_0``   NAND2x1_ASAP7_75t_L    A from ``dir_entry[0]``, B from ``~dir_entry[7]``,
                                                                  Y to input B of the fault gate ``_073776_``
=======  ==========  ====================  =====================  ==================================================

No other spare cell is in use: 1,071 of the 1,072 remain, in all 67
modules. The cell's inputs came off the tie net ``spare_54_hi``.

Nets changed and rerouted: the fix record of the release run wrote the
following table, equal row for row to that of fix_first, which is
included here.

.. include:: fix_record_fix_first.inc

In all, 24.28 um of signal wire (40.04 um before, 64.32 um after) and 13
vias (46 before, 59 after) were added.

Layers and masks: the mask comparison of the release run found the fixed
GDS equal to release 1.2's on every layer below V1 (zero XOR area), and
different on the following ten layers, which are the masks that a fix on
silicon would change.

=====  ==============  =====  ==============
Layer  XOR area (um2)  Layer  XOR area (um2)
=====  ==============  =====  ==============
V1     0.0055          M2     0.1461
V2     0.0091          M3     0.4068
V3     0.0060          M4     1.0486
V4     0.0092          M5     0.2423
V5     0.0015          M6     0.4316
=====  ==============  =====  ==============

V6 and M7 were allowed to change and did not. Every layer below V1 (the
front-end layers, V0 and M1) and every label, pin and marker layer has
zero XOR area, 40 layers compared in all.

4 Frozen and mask comparison
============================

Sign-off's frozen check compared the fixed layout with release 1.2's
rebuilt DEF and passed 7 of 7 items (ports, clock tree, placement, base
layers, pins, pin order and outline), with 0 cells added, removed,
resized or moved and 5 nets rerouted. No except list was needed. Its
start was rebuilt in the release checkout from an export of commit
c7a4d0b, and the start checksums passed on it. The project's own checks
of the fix passed in the same run: the fix record, the mask comparison,
and the bad-input checks of the start checksums (a one-character change
of the DEF fails), of the mask comparison (a NAND2 moved by one site fails
on its front-end layers), of the fix record (a list without one net
fails) and of the spare-cell check. The mask comparison's good case
compares the start with itself, since no second build of release 1.2 is
kept.

The fixed DEF and the fix record of the release run equal those of the
earlier whole run signoff_eleventh byte for byte, and the rebuilt LEF
equals release 1.2's. The Liberty abstracts equal the committed ones of
commit 03f255b, whose table values lie within 0.01 ps of release 1.2's.

``make fix-paths`` on the release run's parasitics gave the slack through
``spare_54_nand_0``: setup +423.6 ps at SS (223 ends, worst
``u_walker.fill_root[27]``) and hold +103.1 ps at FF (worst
``u_walker.stop_code[1][3]``), the same figures as in fix_first.

5 Not run or open
=================

Nothing stands in signoff/pending. Open, as in release 1.2: the skew
aim of 40 ps is missed (50.7 ps at SS), and the two use-count control
mutants are still undecided (Oxbow-PLB Proofs of the Use-Count Mutants).
No mutant of sign-off's draw changes the large-page term, so its tests
are the case file, hand changes of the term and the walker unit bench
(Oxbow-PLB Large-Page Cases). The layout of the new RTL from synthesis
on, the next full base, runs through global placement in ``make test``
and is not signed off.

A first attempt of the release steps on the same commit stopped at
``make test``, whose model tests found no pytest on the machine. The
continuous-integration script installs it; it was then installed as that
script does, and the steps were run again from a new clean checkout.

6 Excerpt of the release run
============================

The verdict lines of ``signoff run signoff/oxbow_plb.toml --release``
in the release checkout, without their notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  crossings    5 of 5 items passed, 617 s
   PASS  electrical   13 of 13 items passed, 996 s
   PASS  parasitics   3 of 3 items passed, 998 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  corners      17 of 17 items passed, 1009 s
   PASS  rtl          6 of 6 items passed, 1714 s
   PASS  power        4 of 4 items passed, 1940 s
   PASS  ir           2 of 2 items passed, 2299 s
   PASS  coverage     3 of 3 items passed, 2373 s
   PASS  macros       11 of 11 items passed, 2422 s
   PASS  bench        16 of 16 items passed, 2545 s
   PASS  routing      6 of 6 items passed, 2820 s
   PASS  exceptions   3 of 3 items passed, 3121 s
   PASS  constrained  19 of 19 items passed, 3122 s
   PASS  clocks       16 of 16 items passed, 3123 s
   PASS  sdc          21 of 21 items passed, 3125 s
   PASS  gatesim      24 of 24 items passed, 3266 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  mutants      2 of 2 items passed, 4118 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oxbow_plb: 31 passed; not applicable: antenna, levels, faults

Lines of the own checks of ``make signoff`` in the same checkout, sorted, the
bad-input checks' lines left out:

.. code-block:: text

   fix_record: PASS
   mask_compare: PASS no layer outside the allowed set differs
   mask_compare: layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
   own checks PASS: 18 checks
   placed_cells: spare cells in use 1: spare_54_nand_0
   start_sums: PASS DEF and GDS (dates zeroed) equal the release_1_2 sums
