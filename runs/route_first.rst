=====================================
Oxbow-PLB First Routed Layout
=====================================

1 Runs
======

The clock tree, routing and GDS stages were first run on a copy of the
eight-context placement (place_contexts_8), then on the frozen netlist
(RTL at df81189) to global route with several placements, and last to GDS
with ``make final``. The runs that decided something are listed in the
table below. Every slack rests on the typical-only SRAM views and is an
estimate until sign-off.

=====================  =====================  ====================================
Run                    Netlist                Placement
=====================  =====================  ====================================
cts_gated_nets         place_contexts_8       inbound block at 2.0 times
route_block_ctx8       place_contexts_8       inbound block at 2.0 times
grt_block_2_0          df81189                block 2.0, strip kept out
grt_block_2_5          df81189                block 2.5, strip kept out
grt_block_3_0          df81189                block 3.0, strip kept out
grt_block_3_0_d55      df81189                block 3.0, strip kept out, density 0.55
grt_block_4_0_d55      df81189                block 4.0, strip kept out, density 0.55
route_first            df81189                block released, strip kept out, density 0.55
=====================  =====================  ====================================

2 Clock tree
============

The first tree (cts_gated_nets) was built below a hand-placed trunk,
with the trunk's tap net and the 117 clock-gate outputs given to the
builder as separate nets. The builder then balanced each gated net on its
own, so gated registers were clocked up to 150 ps after ungated ones.
Hold repair on the scan paths ran out of its buffer limit:

.. code-block:: text

   final |  21 | 16894 | 0 | +5.9% | -45.611 | -29470.660 | u_walker.prefix[6][21]$_DFF_P_/SI
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 16894 buffers

The tree is now built from the clock pins, so the builder balances the
gated branches against the rest, and the trunk is drawn afterwards ahead of
the tree's root. A root buffer under the ``clk_core`` pin drives the trunk,
which carries the five-track rule (0.16 um, twice the spacing) and is
routed on M6 and M7 down to the root at (113.9, 154.3) um. The ten macro
clock pins are taken off the clock before the tree and hung on the
nearest ungated leaf afterwards, 2.5 to 8 um from its buffer. The figures
of the builder at the slow corner are given in the table below.

==========================  ==============  ===============
Figure                      cts_gated_nets  route_first
==========================  ==============  ===============
``clk_core`` latency (ps)   163 to 204      214 to 235
Skew (ps)                   41 (per net)    20.7
Largest register slew (ps)  138             52.3
Hold buffers at the tree    17,137          10,152
==========================  ==============  ===============

About 7,000 of the hold buffers sit on scan paths (QN to SI between
neighbours on different leaves), about 1,000 at macro inputs and 700 at
input ports. The HB delay cells, which the platform bars, are freed for
hold repair, so a macro input takes one or two cells.

3 Congestion
============

route_block_ctx8 failed global routing (GRT-0116) with 16,726 GCell edges
short of tracks and 491% of capacity at the top of the lane 0 macro. Its
congestion lay in two places. About 4,000 cells had been placed in the
strip between the east end of the list row and the core edge, which opens
only to the north, so their nets crossed the lane 0 macro. The rest lay
along the west and north edges of the inbound block. The nets through the
hottest GCells were the read-mux selects and FIFO enables, whose buffers
stood at the edge of the block and fanned out to 30 to 50 mux gates inside
it.

A soft blockage now keeps global placement out of the strip. Larger blocks
and a lower density moved the overflow but did not remove it, and the
block's west edge became a wall of horizontal congestion at 4.0 times.
Releasing the block halved the wire length and left no edge short of
tracks. The global-route figures are given in the table below.

=====================  ==========  ============  ===========  ===========  ==========
Run                    Edges over  Edges short   Track use    Peak         Wire (mm)
=====================  ==========  ============  ===========  ===========  ==========
route_block_ctx8       46,056      16,726        42.0%        491%         1.58
grt_block_2_0          70,773      19,025        46.4%        299%         1.86
grt_block_2_5          67,160      17,510        45.6%        286%         1.82
grt_block_3_0          61,015      11,765        47.9%        209%         1.88
grt_block_3_0_d55      55,957      9,517         49.5%        198%         1.97
grt_block_4_0_d55      56,328      22,949        44.1%        516%         1.76
route_first            1,095       0             26.5%        n/a          1.10
=====================  ==========  ============  ===========  ===========  ==========

Edges over counts the GCell edges above the capacity that the stock layer
adjustment of 0.25 leaves. Detailed routing of grt_block_3_0_d55 (started
with overflow allowed, to see how far it was from closing) stopped after
two passes with 297,211 violations (DRT-9976), and extraction refused it.

The block had been kept for the ``lst_rready`` enable to the output FIFO
(First Placement, section 7). On the frozen netlist without it, setup meets
at every stage, as the table in section 5 shows.

4 Routing
=========

Global routing of route_first converged with no edge short of tracks.
Repair after global routing added 2,786 hold buffers. Detailed routing
ended with no violation, and check_antennas found none (the kit has no
antenna rules). The whole flow from the netlist to the GDS took about
three minutes. The placed cells of the final database are given in the
table below.

==============================  =======
Cells                           Count
==============================  =======
Placed cells (no tap, fill)     100,497
Hold buffers                    12,938
Clock tree cells                1,641
``scan_en`` tree buffers        454
==============================  =======

5 Timing in the flow
====================

The flow's own figures are given in the table below, in ps. The final
row is timed on the extracted SPEF, read for each corner.

====================  ==========  ==========  ==========
Stage (route_first)   WNS SS      TNS SS      Hold FF
====================  ==========  ==========  ==========
Global placement      +79.4       0.0         n/a
After the tree        +80.5       0.0         +5.3
Global route          +79.4       0.0         +5.0
Final, extracted      +85.5       0.0         -5.6
====================  ==========  ==========  ==========

6 Not checked
=============

These figures are the flow's. Sign-off of this layout is recorded in
Oxbow-PLB First Sign-off Run. Shift mode is not timed in the flow, and no
trial checked whether the east strip alone, without the released block,
would have routed.
