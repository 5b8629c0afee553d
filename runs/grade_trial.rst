================================
Oxbow-PLB 1.0 GHz Grade Trial
================================

1 Run
=====

grade_trial took the RTL of release 1.3 (the large-page fault synthesized
in, no spare cell in use) with release 1.3's floorplan, clock tree and
repair settings through synthesis, placement, the tree and global routing
at a ``clk_core`` period of 1,000 ps (``make synth grt`` at commit 041e35b,
four threads, global routing on eight). Nothing else was changed. A second
run of the same commit in an empty build folder gave the same global-route
database (its first 20 digits of SHA-1, 87a7df1edb0423c399dd, are equal).
The paths were read with ``make paths`` at both stages.

2 Figures by stage
==================

The figures of each stage are given in the following table. Placement is
timed with an ideal clock and placement parasitics, the later stages with
the propagated clock at SS and FF.

=============================== =============================================
Stage                           Figures
=============================== =============================================
Synthesis (estimate)            69,115 cells, 4.08% SLVT, worst -2.6 ps,
                                TNS -7.8 ps
Placement (3_5_place_dp)        Worst -19.5 ps (scoreboard)
Tree, builder's estimate        Latency 220.2 to 252.7 ps, skew 32.5 ps; by
                                the timer the registers lie 69.9 ps apart
After the tree and repair       Setup +45.3 ps at SS, hold +5.0 ps at FF;
                                registers 237.3 to 272.0 ps late at SS
Global routing (5_1_grt)        Setup +41.9 ps at SS (TNS 0), hold +4.9 ps
                                at FF, overflow 404 tracks on 396 edges
Cells at global routing         81,776 functional, 6,034 hold buffers,
                                1,970 clock buffers, 4.75% SLVT
=============================== =============================================

3 Paths by class
================

The 200 worst setup paths at SS after global routing, one per endpoint,
fall into four classes. The worst few paths from the macros, from and to
the ports and into the clock-gate enables were added so that every class
shows. The offset is the launch clock's arrival minus the capture clock's
at the worst path (for a port, the register's arrival alone). The classes
are listed in the following table.

======================= ===== ========= ===== ====== ====== ===========================================================
Class                   Paths Worst ps  Cells Logic  Offset Worst path
======================= ===== ========= ===== ====== ====== ===========================================================
Scoreboard              54    +39.7     27    23     +14.5  ``u_list_mem.queue_valid[1][0]`` to
                                                            ``u_scoreboard.slot_changed[4]``
Leaf and list formatter 126   +42.5     37    33     +11.8  ``u_formatter.queue_count[1]`` to ``u_leaf.b_eq_bank``
Walker                  19    +53.6     23    23     +0.6   ``u_walker.prefix[135]`` to ``u_walker.prefix[161]``
Clock-gate enables      11    +76.3     9     6      -120.3 ``lst_rready`` to ``u_inbound.g_fifo[3].u_gate`` enable
Port paths              16    +84.0     7     2      +265.0 ``u_list_mem.queue_data[2065]`` to ``scan_out[14]``
Macro reads             5     +352.2    7     7      -3.5   tag macro to ``u_walk_cache.result_hit``
Scan                    1     +4,654.7  1     0      -113.6 ``scan_in[16]`` to the ring chain's first flip-flop
======================= ===== ========= ===== ====== ====== ===========================================================

Release 1.3's worst path at SS, from ``u_leaf.fwd_ctx[1]`` to
``u_leaf.walk_ended[6]`` through about 40 SLVT cells with its launch
51 ps after its capture, would miss a 1,000 ps period by about 51 ps on
release 1.3's netlist. Synthesized and repaired for 1,000 ps, the same
path (``fwd_ctx[3]`` to ``walk_ended[6]``) has +47.5 ps at global routing,
through 35 cells of which 33 are logic, and its launch through the leaf
stage clock gate arrives 15.0 ps after its capture (273.0 against
258.0 ps). The deepest logic of any class is 33 cells, and every class
keeps at least 39 ps, so no path called for a change of the RTL or of
the Vt mix.

4 Clock tree
============

The list-row channels hold each lane's write-data drivers and its read
register in an exclusive fence. The tree's buffers join no group, so the
legalizer could not place any leaf buffer in a channel, and the channel
registers were clocked from the nearest free rows outside it. The leaf
buffers of each channel's 128 registers are given in the following table.

==== ============ ================== ==================== ============================
Lane Leaf buffers Single-sink leaves Leaf buffers' x (um) Where
==== ============ ================== ==================== ============================
0    8            0                  246.2 to 247.0       Strip east of the list row
1    60           37                 168.4 to 248.2       East strip and channel mouth
2    66           45                 51.9 to 138.3        West of the row and mouth
3    10           0                  54.2 to 68.0         West of the row
==== ============ ================== ==================== ============================

The channels run from x = 74 to 228 um, so leaves up to 75 um away drove
their registers across one or two macros, and the registers at a channel
mouth were clocked from leaves above the row. The tree builder also put
its root at (115.1, 121.1) um by its own rule. The clk_core registers
then spread over 34.7 ps at SS after the trim, and hold repair added
6,034 buffers by global routing.

5 Changes that followed
=======================

Timing had margin in every class, so the changes went to the clock tree,
where the trial showed a cause (grade_first):

- One row across each channel in each quarter of its height stays outside
  the fence, under a hard blockage that is lifted just before the tree,
  so the channel registers get leaf buffers inside their channel.
- The tree's root is set at the median of the clk_core sink clock pins
  instead of the builder's place.

6 Not checked
=============

The trial was not routed, so its figures are those of the flow's own
timing with global-route parasitics, and the macro paths rest on the
typical-only SRAM views. The trial's placement figures were read with an
earlier version of the path report that listed the worst paths of each
group rather than of the whole design.
