=====================
Oxbow-PLB Release 2.4
=====================

1 Release
=========

Release 2.4 of oxbow_plb is declared on commit dde663d. It is the 1.0 GHz
grade, a new layout of rtl/, which holds release 2.3's RTL with the
read-path mend of the ninth change (Oxbow-PLB Specification, section 13,
and Oxbow-PLB Design Review, V14). The flow, its scripts, the floorplan
and the pins are those of release 2.1, and the runs that led to the
release are recorded in Oxbow-PLB Early Reads of Lists Being Written.

The release steps were run from clean checkouts of commit dde663d that
reach the locked limits, each with its build folder a link to an empty
cache folder: ``make test`` with an empty HOME, as CI runs it, in one
checkout, and in another, one after the other, ``make signoff
SIGNOFF_ARGS="--record -j 4"``, ``make views``, ``make views-compare``
and ``signoff run signoff/oxbow_plb.toml --release -j 4 --out
build/signoff/release``, the last with the runs/signoff.csv that
``--record`` had just written. Every make call ran with ``THREADS=4``.
The two checkouts ran at the same time. A first start of the same steps
on an earlier form of the commits, with the same tree, was stopped after
a few minutes to correct a figure in a commit message, and a process of
its ``make test`` that outlived the stop wrote a failing line for the ring
bench into the log of the second ``make test``, whose own steps all
passed. The verdicts are given in the following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              15 passed, 0 failed (17 minutes, empty HOME)
``make signoff SIGNOFF_ARGS=...``          SIGNOFF PASS, 30 checks passed (lock 2 of 2, rebuilt 4 of 4, faults
                                           5 of 5, goals 11 of 11, record written), own checks 15 of 15 (75
                                           minutes, the layout built from synthesis on)
``make views``                             passes (22 s, the views were built by ``make signoff``)
``make views-compare``                     inputs equal, outputs 4.6 to 7.9 ps pessimistic (40 s)
``signoff run ... --release``              SIGNOFF PASS, 31 checks passed (lock 2 of 2, faults 5 of 5, record
                                           23 of 23), nothing open (66 minutes at -j 4)
=========================================  ====================================================================

The routed DEF of both release checkouts is byte-equal to that of the
working build on which the Liberty views were renewed and the layout
picture was drawn, so the committed abstracts and the picture are of the
released layout.

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 2.3. The skew and insertion
figures come from the project's clock-tree check in that run, over every
``clk_core`` register and SRAM clock pin, and the hold buffers from the
final DEF.

==================================  ==================================  ==================================
Figure                              Release 2.3                         Release 2.4
==================================  ==================================  ==================================
Commit                              0a9d5a7                             dde663d
Layout                              new run of the flow                 new run of the flow
``clk_core`` period                 1,000 ps                            1,000 ps
Power, sustained workload (TT)      88.9 mW (estimate)                  89.4 mW (estimate), bound 99.4 mW
Functional placed cells             82,527                              83,731
Spare cells                         1,072 in 67 modules, none in use    1,072 in 67 modules, none in use
Sign-off's placed cells             83,599                              84,803
Registers                           24,062                              24,072
Hold buffers                        6,133                               6,545
Setup, worst of modes and corners   +50.3 ps (func, SS, in the leaf)    +46.6 ps (func, SS, in the leaf)
Hold, worst of modes and corners    +8.0 ps (FF, a ring input)          +4.4 ps (FF, into a list macro)
Static drop                         VSS 1.90%, VDD 1.47% (estimate)     VSS 1.90%, VDD 1.48% (estimate)
``clk_core`` insertion at SS        292.0 ps                            280.4 ps
``clk_core`` skew at SS             31.6 ps, SRAM pins included         36.7 ps, SRAM pins included
``clk_core`` skew at FF             34.0 ps                             32.8 ps
Clock skew (sign-off)               29.6 ps                             33.5 ps
Clock-pin slew at TT                37.4 ps                             35.8 ps
Skew at port registers (sign-off)   15.8 ps                             16.3 ps
SLVT share                          5.19%                               4.23%
Wire length                         901,556 um                          902,533 um
Synthesized cells (size check)      70,204                              70,881
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 967 read, 514 SGL, 5      968 leaf, 967 read, 514 SGL, 5
Short bursts, read beats per 1,000  1000 (every case)                   1000 (every case)
Early reads, leaf and read beats    836 and 665 (testbench of 2.4)      958 and 999
Coverage                            100% and 100%                       100% and 100%
Mutants caught                      29 of 30, 18 of 20                  29 of 30, 18 of 20
Faults caught (sign-off table)      4 of 4                              5 of 5
Own checks                          15 of 15                            15 of 15
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
LEF abstract                        equal to release 2.2's              equal to release 2.3's
==================================  ==================================  ==================================

The early-read figures of release 2.3 come from the testbench of release
2.4 on release 2.3's RTL, since release 2.3's testbench has no such phase.
The power window still ends where the workload run's short bursts begin
(27,815 ns), so the early-read phase, which follows them, adds no activity
to the power figure. The mutants that survive are the same mutations and
numbers as in release 2.3: 16 of the draw over all logic and 98 and 110 of
the control draw. The channel rule's farthest leaf is 16.7 um, against the
40 um bound. The hold slack fell from 8.0 to 4.4 ps, on a path from a
list-memory write-queue register into a macro at FF, and the skew at SS
rose from 31.6 to 36.7 ps, within its 40 ps limit. Neither was worked on
further, since both meet their limits.

3 Excerpts of the sign-off report
=================================

The worst setup path at SS and the worst hold path at FF of the
release's ``make signoff`` run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt), shortened to the clock pins, the clock terms
and the slack (times in ns):

.. code-block:: text

   Startpoint: u_leaf.b_ctx[3]$_DFF_P_
   Endpoint: u_leaf.walk_ended[6]$_SDFFE_PP1P_
   Path Group: clk_core
                       0.0328    0.0012    0.2551 ^ u_leaf.b_ctx[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                       0.0116    0.0000    1.1283 ^ u_leaf.walk_ended[6]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                       0.0270    0.0008    1.2246 ^ u_leaf.walk_ended[6]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.1896   clock uncertainty
                                 0.0077    1.1974   clock reconvergence pessimism
                                -0.0224    1.1750   library setup time
                                           0.0466   slack (MET)

   Startpoint: u_list_mem.queue_data[396]$_DFF_P_
   Endpoint: u_list_mem.u_sram_g0_l3.u_macro
   Path Group: clk_core
                       0.0192    0.0020    0.1427 ^ u_list_mem.queue_data[396]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1788   clock uncertainty
                                -0.0050    0.1738   clock reconvergence pessimism
                                 0.0500    0.2238   library hold time
                                           0.0044   slack (MET)

The summary lines of the ``make signoff`` run:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 357 s
   SIGNOFF PASS oxbow_plb: 30 passed; not applicable: frozen, antenna, levels, record
   own checks PASS: 15 checks
   figures: ... bench_early_leaf_beats_per_kcycle=958 bench_early_read_beats_per_kcycle=999 ...

4 Not run or not checked
========================

- Of the use-count proof suite only ``wrong_109_eco`` and
  ``prove_109_eco`` were run on this RTL (Oxbow-PLB Proofs of the
  Use-Count Mutants, section 10), and ``make mutant-proofs`` was not run.
- ``make model`` ran on the models of this release before the eight-beat
  limit was added to the RTL. The models take the direct entry by a free
  input, which covers the limit, and were not run again.
- The netlist simulation of sign-off ran the twelve bench runs on the
  synthesized and on the final netlist (24 of 24 items), the early-read
  phase included. The fault of release 2.3's read path was caught by the
  workload run at core cycle 77801, in its one-line early-read case.
