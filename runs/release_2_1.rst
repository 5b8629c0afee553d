==============================
Oxbow-PLB Release 2.1
==============================

1 Release
=========

Release 2.1 of oxbow_plb is declared on commit 954a524. It is the 1.0 GHz
grade on the outline, pins and spare plan of release 2.0, with the bench
changes of Oxbow-PLB Bench Clock Phases and Large Pages and of Oxbow-PLB
Mutant Tests, the scan order check of Oxbow-PLB Scan Order Check, the SRAM
branch delay of run skew_first, and one RTL change: the register file's
response word is reset to CORE_RESET (Oxbow-PLB Specification, section
13). Its layout is that of run flow21, rebuilt from synthesis on.

The release steps were run from a clean checkout of commit 954a524 that
reaches the locked limits, with the build folder a link to an empty cache
folder, one after the other: ``make test`` with an empty HOME, as CI runs
it, ``make signoff SIGNOFF_ARGS=--record``, ``make views``, ``make
views-compare`` and ``signoff run signoff/oxbow_plb.toml --release -j 4
--out build/signoff/release``, the last with the runs/signoff.csv that
``--record`` had just written. The verdicts are given in the following
table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (988 s, empty HOME)
``make signoff SIGNOFF_ARGS=--record``     SIGNOFF PASS, 29 checks passed (lock 2 of 2, record written),
                                           own checks 15 of 15 (38 minutes)
``make views``                             views: PASS (24 s, the views were built by ``make signoff``)
``make views-compare``                     inputs within 0.01 ps, outputs 4.7 to 25.6 ps pessimistic (36 s)
``signoff run ... --release``              SIGNOFF PASS, 30 checks passed (lock 2 of 2, record 19 of 19), nothing open (48 minutes at -j 4)
=========================================  ====================================================================

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 2.0. The skew and insertion
figures come from the project's clock-tree check in that run, over every
``clk_core`` register and SRAM clock pin, and the hold buffers and cells
from the final DEF.

==================================  ==================================  ==================================
Figure                              Release 2.0                         Release 2.1
==================================  ==================================  ==================================
Commit                              2a6a10e                             954a524
``clk_core`` period                 1,000 ps                            1,000 ps
Power, sustained workload (TT)      88.9 mW (estimate)                  88.9 mW (estimate), bound 99.4 mW
Functional placed cells             81,402                              81,513
Spare cells                         1,072 in 67 modules, none in use    1,072 in 67 modules, none in use
Sign-off's placed cells             82,474                              82,585
Hold buffers                        5,915                               6,049
Setup, worst of modes and corners   +39.9 ps (func, SS)                 +52.5 ps (func, SS)
Hold, worst of modes and corners    +7.0 ps (FF, an SRAM write input)   +7.3 ps (FF, a ring input)
Static drop                         VSS 1.90%, VDD 1.47% (estimate)     VSS 1.91%, VDD 1.47% (estimate)
``clk_core`` insertion at SS        279.2 ps                            286.3 ps
``clk_core`` skew at SS             52.3 ps (registers alone 26.3 ps)   29.9 ps, SRAM pins included
``clk_core`` skew at FF             37.5 ps                             29.3 ps
Clock skew (sign-off)               not kept                            30.9 ps
Clock-pin slew at TT                37.4 ps                             35.2 ps
Skew at port registers (sign-off)   11.1 ps                             13.2 ps
SLVT share                          4.32%                               4.25%
Wire length                         880,713 um                          876,443 um
Synthesized cells (size check)      69,105                              69,326
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 968 read, 516 SGL, 5      968 leaf, 968 read, 516 SGL, 5
Coverage                            100% and 100%                       100% and 100%
Mutants caught                      28 of 30, 18 of 20                  29 of 30, 19 of 20
Ring phases in the bench            one a run                           all 20 bins of 50 ps in 4 runs
Own checks                          14 of 14                            15 of 15 (scan order and its bad case)
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
LEF abstract                        equal to release 1.3's              equal to release 2.0's
==================================  ==================================  ==================================

The bench figures come from the workload run, which keeps the clocks of
release 2.0. Five list macros took a delay buffer on their clock branch
in the tree stage of this layout, and the skew aim of 40 ps is met with
every SRAM pin included. The hold buffers rose by 134, within the aim of
fewer than release 1.3's 7,049.

3 Excerpts of the sign-off report
=================================

The worst setup path at SS and the worst hold path at FF of the
release's ``make signoff`` run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt), with the clock pins, the clock terms and the
slack (times in ns):

.. code-block:: text

   func mode, SS, setup (56 cells on the path)
   Startpoint: u_leaf.b_ctx[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_leaf.walk_ended[3]$_SDFFE_PP1P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
                       0.0319    0.0016    0.2671 ^ u_leaf.b_ctx[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                           1.1350   data arrival time
                                 1.0000    1.0000   clock clk_core (rise edge)
                       0.0371    0.0010    1.2278 ^ u_leaf.walk_ended[3]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.1928   clock uncertainty
                                 0.0082    1.2010   clock reconvergence pessimism
                                -0.0134    1.1875   library setup time
                                           1.1875   data required time
                                          -1.1350   data arrival time
                                           0.0525   slack (MET)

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

The worst setup path is the leaf stage's context compare into
``walk_ended``, the path that synthesis names as its latest. The worst
hold path is a ring input, whose external delay counts from a ring
register's clock arrival.

The clock figures of the project's clock-tree and channel checks in the
same run:

.. code-block:: text

   clock_tree: SS: 23863 sinks (10 macro clock pins), insertion 256.4 to 286.3 ps late (earliest early 222.6 ps), skew 29.9 ps
   clock_tree: FF: 23863 sinks (10 macro clock pins), insertion 160.2 to 189.5 ps late (earliest early 139.1 ps), skew 29.3 ps
   channel_clocks: lane_0_channel: 128 registers on 6 leaf buffers, 0 clocked from outside the channel, farthest leaf 13.2 um
   channel_clocks: lane_1_channel: 128 registers on 7 leaf buffers, 0 clocked from outside the channel, farthest leaf 17.1 um
   channel_clocks: lane_2_channel: 128 registers on 8 leaf buffers, 0 clocked from outside the channel, farthest leaf 19.4 um
   channel_clocks: lane_3_channel: 128 registers on 6 leaf buffers, 0 clocked from outside the channel, farthest leaf 18.4 um
   scan_shift: order of 24030 listed flip-flops, 96120 checks, 0 off their position

4 Views and rebuild
===================

The release's DEF equals that of run flow21 byte for byte, and its LEF and
Liberty abstracts equal the committed ones; the LEF equals release 2.0's.
``make views-compare`` gave these differences of the worst slack between
the block's own timing and the stand-alone hand-off SDC (ps):

=======  ========  ============  =======  ========  ======
Corner   Paths     Clock         Block    Hand-off  Change
=======  ========  ============  =======  ========  ======
SS       inputs    ``clk_core``  57.35    57.35     +0.00
SS       inputs    ``clk_ring``  4638.34  4638.35   +0.01
SS       inputs    path group    272.02   272.03    +0.01
SS       outputs   ``clk_core``  130.15   104.58    -25.57
SS       outputs   ``clk_ring``  4627.18  4619.13   -8.05
FF       inputs    ``clk_core``  11.15    11.15     +0.00
FF       inputs    ``clk_ring``  7.48     7.48      +0.00
FF       outputs   ``clk_core``  27.15    22.48     -4.67
FF       outputs   ``clk_ring``  44.68    39.82     -4.86
=======  ========  ============  =======  ========  ======

The hand-off SDC stays exact on the inputs and pessimistic on the outputs.
The SS output figure of ``clk_core`` grew from 14.0 to 25.6 ps, because
the port registers now spread over 22.1 ps at SS (15.6 ps before), and the
numeric delays take no reconvergence credit.

5 Not run or open
=================

Nothing stands in signoff/pending. Open: mutant 17 survives, since no port
shows it (Oxbow-PLB Mutant Tests, section 3); mutant 98 survives, its
third proof undecided (Oxbow-PLB Proofs of the Use-Count Mutants, section
7); a read that waits across 256 opens of its slot would see its use
count again, which was found by reading the RTL and not simulated
(Oxbow-PLB Design Review, V7). ``make formal-use-count`` and ``make
mutant-bench`` are not part of the release steps. Releases 2.0 and 1.3
were not rebuilt in these steps.

6 Excerpt of the release run
============================

The verdict lines of ``signoff run signoff/oxbow_plb.toml --release``,
without their notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  crossings    5 of 5 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  macros       11 of 11 items passed, 663 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  bench        16 of 16 items passed, 776 s
   PASS  parasitics   3 of 3 items passed, 874 s
   PASS  electrical   13 of 13 items passed, 874 s
   PASS  slack        36 of 36 items passed, 880 s
   PASS  corners      17 of 17 items passed, 880 s
   PASS  power        4 of 4 items passed, 959 s
   PASS  rtl          6 of 6 items passed, 1222 s
   PASS  routing      6 of 6 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1471 s
   PASS  gatesim      24 of 24 items passed, 2296 s
   PASS  exceptions   3 of 3 items passed, 2355 s
   PASS  clocks       16 of 16 items passed, 2356 s
   PASS  constrained  19 of 19 items passed, 2356 s
   PASS  sdc          21 of 21 items passed, 2357 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 2887 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oxbow_plb: 30 passed; not applicable: frozen, antenna, levels, faults
