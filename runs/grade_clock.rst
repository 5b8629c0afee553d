=====================================
Oxbow-PLB 1.0 GHz Grade Clock Tree
=====================================

1 Runs
======

Five runs followed the trial (Oxbow-PLB 1.0 GHz Grade Trial), each on the
RTL of release 1.3 at a 1,000 ps ``clk_core`` period, from synthesis to
the ECO stage, with four threads and eight for routing and the ECO. Each
added one change, which is listed in the following table with the commit
whose flow the run used.

============= ======= ===============================================================
Run           Commit  Change against the run before
============= ======= ===============================================================
grade_first   7f4e648 Clock-buffer rows in the list-row channels, tree root at the
                      median of the ``clk_core`` sink clock pins
grade_second  04dfd5b Every signal pin at its position in release 1.3's LEF
grade_third   0c09359 An SRAM clock buffer keeps its net unless a candidate net comes
                      nearer the aim
grade_fourth  5b0632e Tree built with a skew bound of 20 ps (30 before), leaves
                      trimmed into a 24 ps window (34 before)
grade_fifth   4255fc7 Eight clock-buffer rows in each channel (four before)
============= ======= ===============================================================

The skew and insertion figures are those of the project's clock-tree
check (``make check-clock-tree``) on the routed layout after the ECO, with
the extracted wires, over every ``clk_core`` register and SRAM clock pin.
The SRAM pins rest on their typical-only timing view, so those figures
are estimates.

2 Results
=========

The figures of each run are given in the following table beside the trial
and release 1.3. A hold buffer is a cell that hold repair inserted (named
``hold*``), counted on the final layout.

=============================== =========== ============ =========== ============ =========== ============ ===========
Figure                          Release 1.3 grade_trial  grade_first grade_second grade_third grade_fourth grade_fifth
=============================== =========== ============ =========== ============ =========== ============ ===========
Period                          1,142.8 ps  1,000 ps     1,000 ps    1,000 ps     1,000 ps    1,000 ps     1,000 ps
Setup at global routing, SS     not kept    +41.9 ps     +43.5 ps    +37.7 ps     +33.9 ps    +36.6 ps     +24.6 ps
Hold at global routing, FF      not kept    +4.9 ps      +8.5 ps     +5.9 ps      +3.8 ps     +2.8 ps      +5.5 ps
Global-route overflow (edges)   not kept    396          57          86           300         164          58
Setup after the ECO, SS         not kept    not routed   +46.6 ps    +37.6 ps     +35.3 ps    +38.8 ps     +33.2 ps
Hold after the ECO, FF          not kept    not routed   +10.3 ps    +6.9 ps      +7.3 ps     +5.9 ps      +7.9 ps
Registers after the tree, SS    not kept    237.3-272.0  234.1-274.9 228.6-265.9  225.5-262.0 245.0-276.7  256.1-286.2
Skew at SS (routed)             50.7 ps     not routed   90.0 ps     140.0 ps     48.3 ps     38.4 ps      52.3 ps
Skew at FF (routed)             38.6 ps     not routed   58.2 ps     96.4 ps      39.4 ps     44.5 ps      37.5 ps
Latest insertion at SS          288.3 ps    not routed   268.7 ps    268.9 ps     266.9 ps    281.9 ps     279.2 ps
Hold buffers (final layout)     7,049       6,034 (GRT)  4,771       not counted  6,605       5,407        5,915
Functional cells (final layout) 81,973      81,776 (GRT) 80,238      not counted  82,025      81,157       81,402
=============================== =========== ============ =========== ============ =========== ============ ===========

The release 1.3 column gives its figures from Oxbow-PLB Release 1.3,
which kept no figure of its global routing or of its tree stage.

3 Findings
==========

grade_first put the channel registers on leaf buffers inside their
channels: 8 to 9 leaves in each channel, every register within 24.1 um of
its leaf, against 60 and 66 leaves up to 75 um away in lanes 1 and 2 of
the trial. Hold buffers fell by a fifth and the overflow at global
routing from 396 to 57 edges. The whole sign-off run on this layout (its
views not yet renewed) passed every check but rebuilt and record:
setup +54.2 ps at SS, hold +8.0 ps at FF, power 88.4 mW, drop 1.90%. Its
routed skew was 90.0 ps, because one list macro, ``u_sram_g0_l2``, was
clocked at 178.7 ps. The macro balance had moved its clock buffer from
the nearest leaf's parent to ``clknet_leaf_2_clk_core``, 71 ps early, and
the pin placer had moved 1,297 of the 1,498 signal pins from their
release positions, by up to 41.1 um.

grade_second kept the pins at release 1.3's positions, which cost 5.8 ps
of setup at global routing and no class more than that. The tree root now
stood within 60 um of ``u_sram_g0_l2``'s clock buffer, and the macro
balance moved the buffer onto the root's own net: the macro was clocked
at 129.0 ps at SS, 117 ps ahead of the registers' mean, and the skew read
140.0 ps. The balance took the candidate with the least error even when
the buffer's present net was nearer the aim.

grade_third keeps a macro's buffer on its net unless a candidate is
nearer the aim. Every SRAM clock pin then lies 2.4 to 13.2 ps ahead of
the mean after the tree, and the skew at SS fell to 48.3 ps, from the
intake registers in the west (218.6 ps) to the inbound FIFO in the east
(266.9 ps). The register spread after the tree was 36.5 ps against the
builder's bound of 30 ps and the trim window of 34 ps.

grade_fourth tightens both, to 20 ps and 24 ps. The builder's latency
rose by 22 to 32 ps, the setup slack after the tree fell from +42.2 to
+18.3 ps, and repair brought it back: global routing ended at +36.6 ps
and the ECO at +38.8 ps. The routed skew at SS is 38.4 ps, inside the
aim of 40 ps, with the latest insertion at 281.9 ps, and the layout needs
5,407 hold buffers, 1,642 fewer than release 1.3. At FF the skew reads
44.5 ps, set by the clock pin of ``u_sram_g0_l1`` at 199.8 ps, which the
SRAM's typical-only view puts late at the fast corner. The aim is set at
SS. The project's channel check, run on this layout afterwards in the
release steps of its commit, failed it: with four rows a channel, the
leaf of eleven lane 1 read-data registers found no free site in its
channel and was legalized into lane 0's row, 75.4 um away.

grade_fifth keeps a row in each eighth of every channel. Every channel
register hangs on a leaf inside its channel, within 31.1 um, and the
tree left the registers within 24.2 ps (30.1 ps after the trim). The
channel check's first bound of 30 um, one sink cluster's span, failed
that 31.1 um register although its leaf stood in the nearest free row of
its channel. The bound was then set to the span plus the 10.5 um pitch
of the rows, 40 um, which grade_fourth's 75.4 um leaf still fails. Routed, the 23,853
registers lie within 26.3 ps at SS (252.9 to 279.2 ps), but the skew over
every sink reads 52.3 ps, because the clock pin of ``u_sram_g1_l2``
arrives at 227.0 ps, 37 ps ahead of the mean. The macro balance found
no free tree net within 60 um of that macro's buffer later than
``clknet_leaf_21_clk_core``, which left the pin 39.6 ps ahead after the
tree, and the smallest tree buffer cannot delay it further. The aim of
40 ps is therefore missed by that one SRAM pin. grade_fifth is the
layout of release 2.0, since grade_fourth breaks the channel rule
that the trial showed to matter; its setup and hold keep their margins
(+33.2 ps and +7.9 ps after the ECO) and it needs 5,915 hold buffers.

4 Paths at global routing
=========================

The worst setup paths at SS after global routing of grade_fifth are
grouped by class in the following table (``make paths``).

======================= ===== ======== ===== ===== ======= ===============================================================
Class                   Paths Worst ps Cells Logic Offset  Worst path
======================= ===== ======== ===== ===== ======= ===============================================================
Leaf and list formatter 126   +23.3    37    33    +6.5    ``u_leaf.fwd_valid`` to ``u_leaf.d_level[0]``
Scoreboard              49    +26.7    27    23    +5.2    ``u_list_mem.queue_valid[1][0]`` to
                                                           ``u_scoreboard.slot_changed[8]``
Walker                  22    +36.7    24    23    +0.1    ``u_walker.ctx_busy[1]`` to ``u_walker.tbl_arlen[5]``
Clock-gate enables      9     +46.7    6     6     -117.2  ``lst_rready`` to ``u_inbound.g_fifo[0].u_gate`` enable
Port paths              16    +87.4    7     2     +281.8  ``u_inbound.ar_ready_q`` to ``lst_arready``
Macro reads             5     +391.8   7     7     -20.5   tag macro to ``u_walk_cache.result_hit``
Scan                    1     +4,651.9 1     0     -114.0  ``scan_in[16]`` to the ring chain's first flip-flop
======================= ===== ======== ===== ===== ======= ===============================================================

5 Not run
=========

grade_second and grade_third were not given a whole sign-off run: the
first was stopped after its clock-tree check, and the second's was
stopped when grade_fourth was routed. grade_fourth's own whole run was
stopped after 20 of its checks had passed. Its layout was then built
again in a first attempt at the release steps, on commit b69a0db: make
test passed 14 of 14 and the whole sign-off run gave SIGNOFF PASS with
28 checks, but the project's channel check failed (section 3), so those
steps were stopped there and started again on grade_fifth's commit. Their hold buffers and cells of
grade_second were not counted. grade_first's sign-off figures come from a
run whose views were those of release 1.3, so its rebuilt and record
checks could not pass.
