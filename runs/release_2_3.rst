=====================
Oxbow-PLB Release 2.3
=====================

1 Release
=========

Release 2.3 of oxbow_plb is declared on commit 0a9d5a7. It is the 1.0 GHz
grade, a new layout of rtl/, which holds release 2.2's RTL with the wrap
flags of the seventh change and the three mends of the eighth change
(Oxbow-PLB Specification, section 13, and Oxbow-PLB Design Review, V11 to
V13). The flow, its scripts, the floorplan and the pins are those of
release 2.1, and the runs that led to the release are recorded in
Oxbow-PLB Counters and Short Bursts.

The release steps were run from a clean checkout of commit 0a9d5a7 that
reaches the locked limits, with the build folder a link to an empty cache
folder, one after the other: ``make test`` with an empty HOME, as CI runs
it, ``make signoff SIGNOFF_ARGS="--record -j 4"``, ``make views``, ``make
views-compare`` and ``signoff run signoff/oxbow_plb.toml --release -j 4
--out build/signoff/release``, the last with the runs/signoff.csv that
``--record`` had just written. Every make call ran with ``THREADS=4``. The
verdicts are given in the following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 1 failed (1,007 s): the model tests found no pytest on
                                           this machine, which CI installs. A second clean checkout of the same
                                           commit, with pytest installed, passed 15 of 15 (979 s, empty HOME)
``make signoff SIGNOFF_ARGS=...``          SIGNOFF PASS, 30 checks passed (lock 2 of 2, rebuilt 4 of 4, faults
                                           4 of 4, goals 9 of 9, record written), own checks 15 of 15 (74
                                           minutes, the layout built from synthesis on)
``make views``                             views: PASS (24 s, the views were built by ``make signoff``)
``make views-compare``                     inputs within 0.01 ps, outputs 2.5 to 10.9 ps pessimistic (45 s)
``signoff run ... --release``              SIGNOFF PASS, 31 checks passed (lock 2 of 2, faults 4 of 4, record
                                           21 of 21), nothing open (66 minutes at -j 4)
=========================================  ====================================================================

The routed DEF of the release checkout is byte-equal to that of the
working build on which the Liberty views were renewed (commit 0a9d5a7),
so the committed abstracts and the layout picture are of the released
layout.

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 2.2. The skew and insertion
figures come from the project's clock-tree check in that run, over every
``clk_core`` register and SRAM clock pin, and the hold buffers from the
final DEF.

==================================  ==================================  ==================================
Figure                              Release 2.2                         Release 2.3
==================================  ==================================  ==================================
Commit                              7fa1ac8                             0a9d5a7
Layout                              functional ECO of release 2.1       new run of the flow
``clk_core`` period                 1,000 ps                            1,000 ps
Power, sustained workload (TT)      89.0 mW (estimate)                  88.9 mW (estimate), bound 99.4 mW
Functional placed cells             82,007                              82,527
Spare cells                         1,072 in 67 modules, 21 in use      1,072 in 67 modules, none in use
Sign-off's placed cells             83,079                              83,599
Registers                           24,057                              24,062
Hold buffers                        6,065                               6,133
Setup, worst of modes and corners   +33.2 ps (func, SS, into a flag)    +50.3 ps (func, SS, in the leaf)
Hold, worst of modes and corners    +7.3 ps (FF, a ring input)          +8.0 ps (FF, a ring input)
Static drop                         VSS 1.91%, VDD 1.47% (estimate)     VSS 1.90%, VDD 1.47% (estimate)
``clk_core`` insertion at SS        288.7 ps                            292.0 ps
``clk_core`` skew at SS             31.8 ps, SRAM pins included         31.6 ps, SRAM pins included
``clk_core`` skew at FF             29.9 ps                             34.0 ps
Clock skew (sign-off)               31.8 ps                             29.6 ps
Clock-pin slew at TT                43.9 ps                             37.4 ps
Skew at port registers (sign-off)   13.0 ps                             15.8 ps
SLVT share                          4.36%                               5.19%
Wire length                         887,734 um                          901,556 um
Synthesized cells (size check)      69,814                              70,204
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 968 read, 516 SGL, 5      968 leaf, 967 read, 514 SGL, 5
Short bursts, read beats per 1,000  500 (one-beat bursts)               1000 (every case)
Coverage                            100% and 100%                       100% and 100%
Mutants caught                      29 of 30, 18 of 20                  29 of 30, 18 of 20
Faults caught (sign-off table)      4 of 4                              4 of 4
Own checks                          15 of 15                            15 of 15
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
LEF abstract                        equal to release 2.1's              equal to release 2.2's
==================================  ==================================  ==================================

The power window of release 2.3 ends where the workload run's read-only
phase of short bursts begins (27,815 ns), which is the whole of the run as
it stood in release 2.2. The mutants that survive are the same mutations
as in release 2.2, under new numbers: 16 of the draw over all logic (17
before) and 98 and 110 of the control draw (98 and 109 before), since the
numbers follow the RTL. The channel rule's farthest leaf is 24.4 um,
against the 40 um bound.

3 Excerpts of the sign-off report
=================================

The worst setup path at SS and the worst hold path at FF of the
release's ``make signoff`` run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt), shortened to the clock pins, the clock terms
and the slack (times in ns):

.. code-block:: text

   Startpoint: u_leaf.fwd_ctx[4]$_DFF_P_
   Endpoint: u_leaf.walk_ended[3]$_SDFFE_PP1P_
   Path Group: clk_core
                       0.0260    0.0009    0.2788 ^ u_leaf.fwd_ctx[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                       0.0155    0.0000    1.1417 v u_leaf.walk_ended[3]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                       0.0206    0.0003    1.2263 ^ u_leaf.walk_ended[3]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.1913   clock uncertainty
                                 0.0188    1.2101   clock reconvergence pessimism
                                -0.0181    1.1920   library setup time
                                           0.0503   slack (MET)

   Startpoint: ring_in_data[17] (input port clocked by clk_ring)
   Endpoint: u_ring_node.flit_data[17]$_DFF_P_
   Path Group: clk_ring
                                 0.0000    0.0607 v input external delay
        1    0.6865    0.0092    0.0188    0.0920 v hold31505/Y (HB2xp67_ASAP7_75t_L)
                       0.0180    0.0008    0.0700 ^ u_ring_node.flit_data[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.0780   clock uncertainty
                                 0.0060    0.0840   library hold time
                                           0.0080   slack (MET)

The setup path runs through the leaf unit's walk bookkeeping, not through
the changed sequencer. The project's clock-tree check gave these lines:

.. code-block:: text

   clock_tree: SS: 23895 sinks (10 macro clock pins), insertion 260.4 to 292.0 ps late (earliest early 221.5 ps), skew 31.6 ps
   clock_tree: FF: 23895 sinks (10 macro clock pins), insertion 167.2 to 201.2 ps late (earliest early 145.7 ps), skew 34.0 ps

4 Not run, and open
===================

The layout is a new run, so sign-off's frozen check has no start and is
not applicable. Release 2.2's ECO scripts were not run on this commit;
they run at commit cee2f7e. The proofs of the use-count mutants were run
on this RTL and mutant 110 (109 before) is unproved there (Oxbow-PLB
Proofs of the Use-Count Mutants, section 9). The items that stay open are
listed in the README, section 2.
