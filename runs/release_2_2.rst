==============================
Oxbow-PLB Release 2.2
==============================

1 Release
=========

Release 2.2 of oxbow_plb is declared on commit 7fa1ac8. It is the 1.0 GHz
grade, built as a functional ECO on the routed database of release 2.1
(commit 954a524): the read check is exact at any number of opens
(Oxbow-PLB Specification, section 13, the seventh change, and Oxbow-PLB
Design Review, V7). The RTL and layout scripts of release 2.1 are those of
this checkout, so ``make eco`` rebuilds release 2.1's layout, and the
change is the patch eco/use_count_wrap.patch, which ``make`` applies to a
copy of the sources. The ECO stage (flow/eco_func.tcl) adds the patch's
cells to that layout.

The release steps were run from a clean checkout of commit 7fa1ac8 that
reaches the locked limits, with the build folder a link to an empty cache
folder, one after the other: ``make test`` with an empty HOME, as CI runs
it, ``make signoff SIGNOFF_ARGS=--record``, ``make views``, ``make
views-compare`` and ``signoff run signoff/oxbow_plb_eco.toml --release -j 4
--out build/signoff/release``, the last with the runs/signoff.csv that
``--record`` had just written. The verdicts are given in the following
table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              16 passed, 0 failed (890 s, empty HOME)
``make signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 31 checks passed (lock 1 of 1, frozen 6 of 6,
                                           faults 4 of 4, record written), own checks 15 of 15 (38 minutes,
                                           release 2.1's layout rebuilt from synthesis on, then the ECO)
``make views``                             views: PASS (20 s, the views were built by ``make signoff``)
``make views-compare``                     inputs within 0.01 ps, outputs 4.7 to 8.1 ps pessimistic (33 s)
``signoff run ... --release``              SIGNOFF PASS, 32 checks passed (lock 1 of 1, frozen 6 of 6, faults 4 of 4,
                                           record 19 of 19), nothing open (52 minutes at -j 4)
=========================================  ====================================================================

A first run of the same steps on commit 292a134 passed ``make test`` (716
s) and stopped in ``make signoff``. From an empty build folder the ECO
stage named its patch by an absolute path, for which make had no rule,
and the patch waited on the start's netlist, which no rule names either.
Commit 666e33b fixed both, and a clean build of ``make eco-func`` then
gave an ECO DEF byte-equal to that of the working build. The release's
start layout equals release 2.1's by the stage's own guard (DEF, GDS with
its dates zeroed, and database), and its ECO DEF equals that of run
eco_func_first.

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 2.1. The skew and insertion
figures come from the project's clock-tree check in that run, over every
``clk_core`` register and SRAM clock pin, and the hold buffers and cells
from the final DEF.

==================================  ==================================  ==================================
Figure                              Release 2.1                         Release 2.2
==================================  ==================================  ==================================
Commit                              954a524                             7fa1ac8
``clk_core`` period                 1,000 ps                            1,000 ps
Power, sustained workload (TT)      88.9 mW (estimate)                  89.0 mW (estimate), bound 99.4 mW
Functional placed cells             81,513                              82,007
Spare cells                         1,072 in 67 modules, none in use    1,072 in 67 modules, 21 in use
Sign-off's placed cells             82,585                              83,079
Registers                           24,030                              24,057
Hold buffers                        6,049                               6,065
Setup, worst of modes and corners   +52.5 ps (func, SS)                 +33.2 ps (func, SS, into a flag)
Hold, worst of modes and corners    +7.3 ps (FF, a ring input)          +7.3 ps (FF, a ring input)
Static drop                         VSS 1.91%, VDD 1.47% (estimate)     VSS 1.91%, VDD 1.47% (estimate)
``clk_core`` insertion at SS        286.3 ps                            288.7 ps
``clk_core`` skew at SS             29.9 ps, SRAM pins included         31.8 ps, SRAM pins included
``clk_core`` skew at FF             29.3 ps                             29.9 ps
Clock skew (sign-off)               30.9 ps                             31.8 ps
Clock-pin slew at TT                35.2 ps                             43.9 ps (a new flag's leaf)
Skew at port registers (sign-off)   13.2 ps                             13.0 ps
SLVT share                          4.25%                               4.36%
Wire length                         876,443 um                          887,734 um
Synthesized cells (size check)      69,326                              69,814 (the patched copy)
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Frozen against release 2.1          no frozen start                     6 of 6: 507 added, 13 removed,
                                                                        32 resized, 0 moved, 1,642 nets
Bench                               968 leaf, 968 read, 516 SGL, 5      968 leaf, 968 read, 516 SGL, 5
Reads held across 255 to 512 opens  6 of 10 OKAY at 256 and 512         10 of 10 SLVERR
Coverage                            100% and 100%                       100% and 100%
Mutants caught                      29 of 30, 19 of 20                  29 of 30, 18 of 20 (109 survives)
Faults caught (sign-off table)      no table                            4 of 4
Own checks                          15 of 15                            15 of 15
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
LEF abstract                        equal to release 2.0's              equal to release 2.1's
==================================  ==================================  ==================================

Setup fell by 19.3 ps, on the path from ``u_inbound.fifo_count[1]``
through the hold table's candidate pick into the new flag
``u_inbound.cand_wrapped``, which runs beside the pick of the candidate's
own fields. The clock-pin slew rose on the leaves that the flags joined,
which the stage routed again whole; the tree was not trimmed again.

3 Change list of the ECO
========================

The stage's record (eco_func_record.tsv of the eco22 variant) gives the
changes that the following table sums up. Sign-off's frozen check counts
1,642 rerouted nets, the stage 1,025 routed again and 476 moved by the
router, since it compares wire length per net.

==================================  ==============================================================
Change                              Cells or nets
==================================  ==============================================================
Patch gates added                   319, beside the inbound unit, largest displacement 4.8 um
Spare cells used                    21 in modules 05, 06, 07, 08, 09 and 17 (Oxbow-PLB
                                    Specification, section 14.6), within 20 um of their gate
Flags added                         27 scan flip-flops on ungated ``clk_core`` leaves within
                                    9.6 um, 7 stitched into chain 1 and 20 into chain 2
Repair cells added                  161 buffers and delay cells, in free sites
Cells removed                       13, the gates of ``chk_result``'s old next state: ``_103829_``,
                                    ``_103868_``, ``_103961_``, ``_104012_``, ``_104058_``,
                                    ``_104062_``, ``_104063_``, ``_108183_``, ``_108184_``,
                                    ``_108404_``, ``_111266_``, ``_111267_``, ``_111594_``
Start cells changed in place        33 to another Vt of the same footprint, for setup
Fill and decap                      5,661 removed under and around the new cells, gaps filled again
Nets                                1,025 routed again, +11,315 um of signal wire, 0 router markers
==================================  ==============================================================

The slack of the paths through each changed cell at SS and FF is in the
record; the worst through a patch cell is +23.5 ps of setup on the
stage's own extraction (+33.2 ps on sign-off's) and +13.8 ps of hold.

4 Excerpts of the sign-off report
=================================

The worst setup path at SS and the worst hold path at FF of the
release's ``make signoff`` run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt), with the clock pins, the clock terms and the
slack (times in ns):

.. code-block:: text

   func mode, SS, setup (43 cells on the path)
   Startpoint: u_inbound.fifo_count[1]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_inbound.cand_wrapped$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
                       0.0201    0.0017    0.2780 ^ u_inbound.fifo_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                           1.1564   data arrival time
                                 1.0000    1.0000   clock clk_core (rise edge)
                       0.0428    0.0009    1.2408 ^ u_inbound.cand_wrapped$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.2058   clock uncertainty
                                 0.0082    1.2140   clock reconvergence pessimism
                                -0.0244    1.1896   library setup time
                                           1.1896   data required time
                                          -1.1564   data arrival time
                                           0.0332   slack (MET)

   func mode, FF, hold (13 cells on the path)
   Startpoint: ring_in_data[23] (input port clocked by clk_ring)
   Endpoint: u_ring_node.flit_data[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_ring)
   Path Group: clk_ring
   Path Type: min
                       0.0140    0.0003    0.0610 ^ u_ring_node.ring_out_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0910   data arrival time
                                 0.0000    0.0000   clock clk_ring (rise edge)
                       0.0157    0.0005    0.0701 ^ u_ring_node.flit_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.0781   clock uncertainty
                                 0.0056    0.0837   library hold time
                                           0.0837   data required time
                                          -0.0910   data arrival time
                                           0.0073   slack (MET)

The clock, chain and cell figures of the project's checks in the same run:

.. code-block:: text

   clock_tree: SS: 23890 sinks (10 macro clock pins), insertion 256.9 to 288.7 ps late (earliest early 223.1 ps), skew 31.8 ps
   clock_tree: FF: 23890 sinks (10 macro clock pins), insertion 160.2 to 190.0 ps late (earliest early 139.1 ps), skew 29.9 ps
   channel_clocks: lane_2_channel: 128 registers on 8 leaf buffers, 0 clocked from outside the channel, farthest leaf 19.4 um
   scan_shift: order of 24057 listed flip-flops, 96228 checks, 0 off their position
   placed_cells: placed_cells 82007 (tap, fill and decap 134079, macros 10, spare cells 1072)
   vt_mix: slvt_pct 4.36 (limit 25)

5 Views and rebuild
===================

The release's ECO DEF equals that of run eco_func_first byte for byte, its
start DEF equals release 2.1's, and its LEF and Liberty abstracts equal
the committed ones. The LEF equals release 2.1's. ``make views-compare``
gave these differences of the worst slack between the block's own timing
and the stand-alone hand-off SDC, in ps:

=======  ========  ============  ==============  ==============
Corner   Paths     Clock         Release 2.1     Release 2.2
=======  ========  ============  ==============  ==============
SS       inputs    both          within 0.01     within 0.01
SS       outputs   ``clk_core``  -25.6           -7.8
SS       outputs   ``clk_ring``  -8.1            -8.1
FF       outputs   ``clk_core``  -4.7            -4.7
FF       outputs   ``clk_ring``  -4.9            -4.9
=======  ========  ============  ==============  ==============

6 Not run or open
=================

Mutant 109 of the control draw survives on release 2.2 and is not in the
fault table (Oxbow-PLB Logic Patch of Release 2.2, section 3). A fourth proof shows, for the scoreboard and inbound pair in functional mode and from a power-up already in reset, that the mutant changes no output of release 2.2: k-induction over an invariant of slot 13's records, whose step ABC's induction proved in 632 s after yices gave no answer in 900 s; the same job fails on release 2.1's RTL and with a wrong invariant (Oxbow-PLB Proofs of the Use-Count Mutants, section 8).
Mutants 17 and 98 keep their results. The fault of V7 stays in release
2.1 and in the 875 MHz grade. ``make mutant-bench``, ``make
formal-use-count``, ``make bench-eco`` and ``make equiv-eco-patch`` are
not part of the release steps; their last results are in their records.
