=====================================
Oxbow-PLB Spare Cells and Clock Skew
=====================================

1 Spare cells in the layout
===========================

The layout of release 1.2, route_tenth, carries the 67 spare modules of
the plan (Oxbow-PLB Specification, section 14), inserted by flow/spares.tcl
right after the taps. Every module stands at its plan corner, with no
offset, because the plan was drawn clear of the taps of the same
floorplan. The spare-cell check passes on the final layout: no spare cell
moved, was resized or went missing since the floorplan, every input is on
its module's tie net, every output is open, and the least free share of
the M2 to M5 tracks around a module is 38.2% (M4, module 56).

.. include:: spare_cells_signoff_tenth.inc

The spare cells draw leakage only, since every input is tied and no clock
reaches them. The largest distance from a register of each unit to a
module centre on route_tenth is given in the following table. The list
memory's farthest registers stand in the channels of the list row, where
the plan puts no module.

================ ========================================
Unit             Registers' farthest distance to a module
================ ========================================
``u_walker``     15.9 um
``u_leaf``       17.3 um
``u_scoreboard`` 18.3 um
``u_formatter``  20.7 um
``u_walk_cache`` 21.5 um
``u_ring_node``  23.2 um
``u_inbound``    27.2 um
``u_regs``       33.6 um
``u_intake``     34.4 um
``u_list_mem``   104.8 um
================ ========================================

3 Changes and trials
====================

Each change was judged at the tree (the flow's own estimate after the
tree) and on the final layout (the project's clock-tree check with the
extracted wires). The following table gives the trials in order, with
the skew at SS over every sink, macros included, and the hold buffers of
the final layout. Every trial after the first carries the spare modules.

============= ====================================================== ======================= ============ ============ ================
Run           Change                                                 Tree latency (estimate) Skew at SS   Hold buffers Functional cells
============= ====================================================== ======================= ============ ============ ================
route_ninth   Release 1.1, no spare cells                            212.5-240.3 ps          65.8 ps      6,818        81,764
skew_trial_1  Spare flip-flops clocked on clk_core                   252.2-280.5 ps          not measured not counted  not counted
skew_trial_2  Trial 1 with clock-gate copies allowed                 252.2-280.5 ps          not measured not counted  not counted
skew_trial_3  Spare clocks tied, first plan, SRAM pins at the mean   212.1-237.2 ps          43.2 ps      7,465        82,431
skew_trial_4  Committed plan, size trim in the ECO                   231.9-258.5 ps          63.5 ps      not counted  not counted
skew_trial_5  Trial 4 with the trim after the tree too               231.9-258.5 ps          63.8 ps      7,561        82,477
skew_trial_6  Trial 5 with gates and leaves moved to other tree nets 231.9-258.5 ps          not measured 7,748        82,703
skew_trial_7  Trial 5 with no repair at global routing               231.9-258.5 ps          65.1 ps      7,392        82,117
skew_trial_8  Trial 7 with no balance or trim after the tree         231.9-258.5 ps          51.1 ps      7,195        81,919
skew_trial_9  Trial 8 with hold repaired to 0 ps at global routing   231.9-258.5 ps          not measured 7,350        82,258
skew_trial_10 Trial 9 with hold repaired to 0 ps after the tree too  231.9-258.5 ps          49.0 ps      7,337        82,291
skew_trial_11 Trial 9 with SRAM pins 12 ps ahead and the trim        231.9-258.5 ps          50.7 ps      7,048        81,972
skew_trial_12 Trial 11 with SRAM pins 20 ps ahead                    231.9-258.5 ps          not measured 7,170        82,077
skew_trial_13 Trial 11 with leaf buffers moved to their registers    231.9-258.5 ps          58.5 ps      7,236        82,157
route_tenth   Trial 11 with the hold mend in the ECO                 231.9-258.5 ps          50.7 ps      7,049        81,973
============= ====================================================== ======================= ============ ============ ================

The changes kept are these.

- The spare flip-flop's clock is tied. On ``clk_core`` the spread spare
  flip-flops took the tree from 7 to 9 levels and its latency from
  212-237 ps to 252-281 ps at the tree.
- Each SRAM clock buffer takes the free tree net within 60 um, and the
  size, that clock its pin 12 ps ahead of the registers' mean, since the
  SRAMs' write inputs need about 50 ps of hold and their read data leaves
  late after the edge (flow/post_cts.tcl).
- The tree cells that drive register or SRAM clock pins are sized to hold
  their sinks in a 34 ps window around the registers' mean, after the
  tree on the placement estimate and again in the ECO on the extracted
  wires (flow/clock_trim.tcl).
- The ECO's fix for a long leaf copies the leaf buffer beside the far
  registers, driven from the same parent, in place of a buffer in series.
- The ECO sets the flow's routing layers for the nets that it routes
  again. The setting was added on the suspicion that rerouted clock nets
  lost M6 and M7, but the layout of trial 9 came out the same with and
  without it, so the late SRAM pins of trials 4 to 7 came from the
  parents that the balance to the mean chose for them, not from the
  router.
- Hold is repaired to 0 ps at global routing, in place of 5 ps, and to
  5 ps in the ECO on the extracted wires, which ends with one delay cell
  in front of each pin that the routed wires left short of the margin.

Three changes were tried and dropped. The tree builder's option that
copies clock gates made no copy and gave the same tree. Moving clock gates
and free leaf buffers to an earlier or later tree net by their registers'
mean arrival spread the registers further (to 62 ps at the tree), and
left hold at FF at -12.8 ps after the ECO. The tool's own tree balancing
after the tree undid its only round on ``clk_core``. Moving leaf buffers
into the channels, to the middle of their registers, added hold buffers
and ended above the 82,000 functional cells.

4 Results
=========

signoff_tenth (``make signoff SIGNOFF_ARGS=--record`` at commit 5dc3524 on
route_tenth) gave SIGNOFF PASS with 29 checks, and the project's own
checks passed 12 of 12, the spare-cell check among them. LVS, DRC, the
GDS layer check, the scan chains, the shift simulation and sign-off's
equiv and rtl checks pass with the spare cells in, and neither equiv nor
rtl needed an entry for them. A partial run of structure, equiv, rtl and
constrained on the layout of skew_trial_4 had shown the same before the
flow was settled (2,150 s for constrained, 19 of 19 items). Its figures
are given in the following table beside those of release 1.1.

================================== ================== ==================
Figure                             Release 1.1        Release 1.2
                                   (signoff_ninth)    (signoff_tenth)
================================== ================== ==================
``clk_core`` skew at SS, own check 65.8 ps            50.7 ps
``clk_core`` skew at FF, own check not recorded       38.6 ps
Latest sink at SS, macros included 299.2 ps           288.3 ps
Latest SRAM clock pin at SS        299.2 ps           282.7 ps
Sign-off's clock skew figure       48.2 ps            44.8 ps
Hold, worst (FF)                   +4.7 ps            +7.3 ps
Setup, worst (func, SS)            +67.7 ps           +91.6 ps
Hold buffers                       6,818              7,049
Functional placed cells            81,764             81,973
Spare cells                        none               1,072
Power at TT                        84.0 mW            83.9 mW
================================== ================== ==================

The worst hold path at FF is now a ring input (``ring_in_data[6]`` to
``u_ring_node.flit_data[6]``), and the SRAM write-data pins have at least
7.4 ps in the ECO's own timing after the one pin that the routed wires
left at 1.8 ps got its delay cell. The aim of at most 40 ps of skew is
missed, and the hold buffers are 231 more than in release 1.1.

5 What limits the skew
======================

Both ends of the spread on route_tenth are list-memory read-data registers
of lane 1, in the channel between ``u_sram_g0_l1`` and ``u_sram_g1_l1``.
The earliest, ``rd_data[158]`` at 237.6 ps, is driven by a leaf buffer
that the tree builder put in the strip east of the list row, 69 um away
across two macros. The latest, eight registers from ``rd_data[221]`` to
``rd_data[230]`` at 288.3 ps, hang on a leaf buffer at the channel mouth,
48 um above them. Sizing cannot close either end: the early leaves are
already at the smallest tree cell, and the late one is limited by the
depth of its parent. Moving such leaf buffers to their registers (trial
13) gave 58.5 ps, because legalization in the full channels put them back
near the mouth and the registers then hung on longer parent wires. The
tree builder's own placement of its root moved between runs with the
spare modules in (from 138 um in release 1.1 to 108 um up the die), which
put 20 ps more latency and its share of derate into every trial after
trial 3, and is why trial 3, on a first plan with the root at 127 um,
reached 43.2 ps. Three well-founded attempts (the SRAM pins by source and
size, the size trim into a window, and the branch moves) and three more
(gate copies, the tool's own tree balancing, leaf moves) left the best
release figure at 50.7 ps.

6 Not run, and known weaknesses
===============================

- The skew aim of 40 ps is not met (section 5). The place of the tree's
  root is the tree builder's choice, and no setting of the flow fixes it.
- 7,049 hold buffers against 6,818 in release 1.1. The functional cells
  are 27 under the 82,000 of the target.
- The skew of trials 1, 2, 6, 9 and 12 was not measured on the final
  layout, and the hold buffers of trials 1, 2 and 4 were not counted.
- The skew figures are the project's clock-tree check with the SRAMs'
  typical timing view at SS, so those of the SRAM pins are estimates.
