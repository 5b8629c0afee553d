==============================
Oxbow-PLB Release 2.0
==============================

1 Release
=========

Release 2.0 of oxbow_plb is declared on commit 2a6a10e. It is the 1.0 GHz
grade of the block: a new all-layer base of the RTL of release 1.3 (the
large-page fault synthesized in, no spare cell in use), closed with
``clk_core`` at 1,000 ps and every other target of release 1.3 held. Its
layout is that of run grade_fifth (Oxbow-PLB 1.0 GHz Grade Clock Tree),
and its targets are derived in Oxbow-PLB Specification, section 7.
Release 1.3 (commit 5946d9e) stays the 875 MHz grade.

The release steps were run from a clean checkout of commit 2a6a10e, with
the build folder a link to an empty cache folder, one after the other:
``make test`` with an empty HOME, as CI runs it, ``make signoff
SIGNOFF_ARGS=--record``, ``make views``, ``make views-compare`` and
``signoff run signoff/oxbow_plb.toml --release -j 4 --out
build/signoff/release``. The first four ran in a checkout where the
locked files of the project are out of reach, so their sign-off run
judged lock as not applicable. The release run was therefore made from a
second checkout of the same commit whose build folder is the same link,
where the lock check compares the project's copies with the locked
files, with the runs/signoff.csv that ``--record`` had just written. The
verdicts are given in the following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (1,084 s, empty HOME)
``make signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 28 checks passed (record written; lock not
                                           applicable there), own checks 14 of 14 (54 minutes)
``make views``                             views: PASS (every view built and checked, 36 s)
``make views-compare``                     inputs within 0.01 ps, outputs 2.6 to 14.0 ps pessimistic (54 s)
``signoff run ... --release``              SIGNOFF PASS, 30 checks passed (lock 3 of 3, record 19 of 19), nothing open (71 minutes at -j 4)
=========================================  ====================================================================

A first attempt at these steps on commit b69a0db, the layout of
grade_fourth, passed ``make test`` (14 of 14) and gave SIGNOFF PASS with
28 checks, but the project's channel check failed it, so the steps were
stopped and the layout was changed (Oxbow-PLB 1.0 GHz Grade Clock Tree,
section 3).

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 1.3. The skew and insertion
figures come from the project's clock-tree check in that run, over every
``clk_core`` register and SRAM clock pin, and the hold buffers and cells
from the final DEF.

==================================  ==================================  ==================================
Figure                              Release 1.3 (875 MHz)               Release 2.0 (1.0 GHz)
==================================  ==================================  ==================================
``clk_core`` period                 1,142.8 ps                          1,000 ps
Power, sustained workload (TT)      83.9 mW (estimate)                  88.9 mW (estimate), bound 99.4 mW
Functional placed cells             81,973                              81,402
Spare cells                         1,072 in 67 modules, 1 in use       1,072 in 67 modules, none in use
Sign-off's placed cells             83,045                              82,474
Hold buffers                        7,049                               5,915
Setup, worst of modes and corners   +91.6 ps (func, SS)                 +39.9 ps (func, SS)
Hold, worst of modes and corners    +7.3 ps (FF, ring input)            +7.0 ps (FF, an SRAM write input)
Static drop                         VSS 1.77%, VDD 1.37% (estimate)     VSS 1.90%, VDD 1.47% (estimate)
``clk_core`` insertion at SS        288.3 ps                            279.2 ps
``clk_core`` skew at SS             50.7 ps                             52.3 ps (registers alone 26.3 ps)
``clk_core`` skew at FF             38.6 ps                             37.5 ps
Clock-pin slew at TT                47.9 ps                             37.4 ps
Skew at port registers (sign-off)   22.6 ps                             11.1 ps
SLVT share                          3.94%                               4.32%
Wire length                         922,857 um                          880,713 um
Synthesized cells (size check)      68,811                              69,105
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 969 read, 517 SGL, 5      968 leaf, 968 read, 516 SGL, 5
Coverage, mutants                   100% and 100%, 29/30 and 18/20      100% and 100%, 28/30 and 18/20
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
LEF abstract                        release 1.2's                       equal to release 1.3's
==================================  ==================================  ==================================

The bench runs the core clock at 1.0 ns at this grade, so the ring clock
meets it at another phase, and the workload and read counts of a run
change by one per thousand cycles. Mutant 23 of sign-off's draw (bit 5
of the slot release mask in ``u_intake`` held at 1) was caught at
1,142.8 ps and survives the bench at 1.0 ns; it is listed among the open
items.

The SS skew is set by one SRAM clock pin, that of ``u_sram_g1_l2`` at
227.0 ps, 37 ps ahead of the registers' mean. The latest sink is a
register at 279.2 ps.

3 Excerpts of the sign-off report
=================================

The worst setup path at SS and the worst hold path at FF of the
release's ``make signoff`` run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt), with the clock pins, the clock terms and the
slack (times in ns):

.. code-block:: text

   func mode, SS, setup (53 cell outputs on the path)
   Startpoint: u_leaf.fwd_valid$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_leaf.d_level[0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max
                                 0.0000    0.0000   clock clk_core (rise edge)
                       0.0349    0.0010    0.2637 ^ u_leaf.fwd_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
                                           1.1418   data arrival time
                                 1.0000    1.0000   clock clk_core (rise edge)
                       0.0304    0.0009    1.2237 ^ u_leaf.d_level[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.1887   clock uncertainty
                                 0.0078    1.1965   clock reconvergence pessimism
                                -0.0149    1.1817   library setup time
                                           1.1817   data required time
                                          -1.1418   data arrival time
                                           0.0399   slack (MET)

   func mode, FF, hold (18 cell outputs on the path)
   Startpoint: u_list_mem.queue_data[15]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_list_mem.u_sram_g0_l0.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min
                                 0.0000    0.0000   clock clk_core (rise edge)
                       0.0179    0.0019    0.1452 ^ u_list_mem.queue_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.2316   data arrival time
                                 0.0000    0.0000   clock clk_core (rise edge)
                       0.0162    0.0041    0.1716 ^ u_list_mem.u_sram_g0_l0.u_macro/clk (fakeram_256x128)
                                 0.0080    0.1796   clock uncertainty
                                -0.0050    0.1746   clock reconvergence pessimism
                                 0.0500    0.2246   library hold time
                                           0.2246   data required time
                                          -0.2316   data arrival time
                                           0.0070   slack (MET)

The launch clock of the setup path passes the leaf stage clock gate and
arrives 40.0 ps after the capture clock, of which the 5% derates of the
two clock paths make about 24 ps. The path runs through 53 cells.

The clock figures of the project's clock-tree check in the same run:

.. code-block:: text

   clock_tree: SS: 23863 sinks (10 macro clock pins), insertion 227.0 to 279.2 ps late (earliest early 198.5 ps), skew 52.3 ps
   clock_tree: FF: 23863 sinks (10 macro clock pins), insertion 144.0 to 181.5 ps late (earliest early 126.4 ps), skew 37.5 ps
   channel_clocks: lane_0_channel: 128 registers on 8 leaf buffers, 0 clocked from outside the channel, farthest leaf 24.6 um
   channel_clocks: lane_1_channel: 128 registers on 9 leaf buffers, 0 clocked from outside the channel, farthest leaf 23.5 um
   channel_clocks: lane_2_channel: 128 registers on 8 leaf buffers, 0 clocked from outside the channel, farthest leaf 15.2 um
   channel_clocks: lane_3_channel: 128 registers on 8 leaf buffers, 1 clocked from outside the channel, farthest leaf 31.1 um

4 Views and rebuild
===================

The release's DEF equals that of grade_fifth byte for byte, and its LEF
and Liberty abstracts equal the committed ones (commit 2a6a10e); the LEF
equals release 1.3's. ``make views-compare`` gave these differences of
the worst slack between the block's own timing and the stand-alone
hand-off SDC (ps):

=======  ========  ============  =======  ========  ======
Corner   Paths     Clock         Block    Hand-off  Change
=======  ========  ============  =======  ========  ======
SS       inputs    ``clk_core``  63.49    63.49     +0.00
SS       outputs   ``clk_core``  104.94   90.97     -13.97
SS       outputs   ``clk_ring``  4614.60  4610.06   -4.54
FF       inputs    ``clk_core``  13.68    13.67     -0.01
FF       outputs   ``clk_core``  29.51    22.93     -6.58
FF       outputs   ``clk_ring``  41.94    39.36     -2.58
=======  ========  ============  =======  ========  ======

5 Not run or open
=================

Nothing stands in signoff/pending. Open: the skew aim of 40 ps is missed
(52.3 ps at SS, section 2); mutant 23 survives the bench at 1.0 ns; the
two use-count control mutants are still undecided (Oxbow-PLB Proofs of
the Use-Count Mutants); no mutant of sign-off's draw changes the
large-page term. Release 1.3 was not rebuilt in these steps.

6 Excerpt of the release run
============================

The verdict lines of ``signoff run signoff/oxbow_plb.toml --release``,
without their notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  crossings    5 of 5 items passed, 524 s
   PASS  macros       11 of 11 items passed, 1320 s
   PASS  electrical   13 of 13 items passed, 1433 s
   PASS  parasitics   3 of 3 items passed, 1438 s
   PASS  slack        36 of 36 items passed, 1446 s
   PASS  corners      17 of 17 items passed, 1448 s
   PASS  bench        16 of 16 items passed, 1559 s
   PASS  coverage     3 of 3 items passed, 1682 s
   PASS  power        4 of 4 items passed, 1889 s
   PASS  rtl          6 of 6 items passed, 2030 s
   PASS  ir           2 of 2 items passed, 2317 s
   PASS  exceptions   3 of 3 items passed, 3407 s
   PASS  constrained  19 of 19 items passed, 3408 s
   PASS  clocks       16 of 16 items passed, 3408 s
   PASS  sdc          21 of 21 items passed, 3409 s
   PASS  routing      6 of 6 items passed, 3453 s
   PASS  gatesim      24 of 24 items passed, 3545 s
   PASS  drc          3 of 3 items passed, 4032 s
   PASS  mutants      2 of 2 items passed, 4278 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oxbow_plb: 30 passed; not applicable: frozen, antenna, levels, faults
