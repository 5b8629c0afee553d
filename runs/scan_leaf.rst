=======================================
Oxbow-PLB Scan Chains by Clock Leaf
=======================================

1 Runs
======

The runs below compare the chain order of the placement stitch with the
order by clock leaf that the tree stage now makes. Both started from the
same placement (the 3_3 DEF was byte-identical) and went to global route
with the router on four threads. They are listed in the table below.

==================  =================================  ==================================
Run                 Sources                            Chain order at repair
==================  =================================  ==================================
cts_stripe_order    69970d7                            stripes by location, from placement
grt_stripe_order    326ec24, restitch call taken out   stripes by location, from placement
cts_leaf_order      326ec24                            by clock leaf, after the tree
grt_leaf_order      326ec24                            by clock leaf, after the tree
==================  =================================  ==================================

The stripe-order figures before repair and at global route come from
326ec24 with the ``source`` line of ``scan_restitch.tcl`` taken out of
``post_cts.tcl``. At the tree stage that run gave exactly the figures of
cts_stripe_order (9,356 hold buffers, +85.9 ps setup).

2 Cause
=======

The chains are stitched after the first global placement, before any
clock tree exists. Each chain climbs one half of a vertical stripe and
comes down the other, so consecutive flip-flops are close but often hang
on different leaves of the tree built later. In cts_stripe_order 14,576 of
the 23,962 hops between flip-flops crossed from one leaf to another. Hold
repair runs with ``scan_en`` free, so every such hop that misses hold at
the fast corner gets a buffer:

.. code-block:: text

   post_cts: before repair, SI hold WNS -34.6 ps at u_regs.request\[11\]$_SDFFE_PP0P_/SI, 5914 of 23979 SI pins under the 5 ps margin
   shift_timing: 9356 hold buffers, 7259 of them in front of SI pins

Hops within one leaf took no hold buffer in either run.

3 Fix
=====

``flow/scan_restitch.tcl`` is sourced from ``post_cts.tcl`` once the tree,
the trunk and the macro clock buffers stand, and before the SDC is read
again and timing is repaired. A leaf is the net on a flip-flop's clock
pin, placed at its driver. The core flip-flops are sorted by the x of
their leaf buffer and cut into 16 chains of equal count, so at most one
leaf is shared by two chains. Each chain visits the leaves of the west
half of its stripe going north and those of the east half going south,
and takes the flip-flops of each leaf by nearest neighbour, starting from
its ``scan_in`` port. The ring chain is ordered the same way on its own.
The rules of the placement stitch are kept: every stage goes SI to QN,
no chain ends on a crossing first stage, and chain i runs from
``scan_in[i]`` to ``scan_out[i]``.

Every SI pin and ``scan_out`` port is freed first. The 126 cells that the
placement stages had put on the old shift nets then drive nothing, and
are removed with their nets. The chain file
(``SCAN_CHAIN_FILE``) is written again with the new order. The chain
rules that both stitches use now live in ``flow/scan_rules.tcl``, and the
4_1 stage is redone when either file changes.

.. code-block:: text

   scan_restitch: 1559 clock leaves
   scan_restitch: 126 cells removed from the old shift nets
   scan_restitch: shift hops within one leaf, 9386 of 23962 before and 22405 of 23962 now
   scan_restitch: 16 core chains of 1490 to 1491 flip-flops, ring chain of 127

4 Results
=========

The figures of both orders are given in the table below. Shift-mode
figures are from ``make shift-timing`` (shift SDC, both corners, wires
estimated from placement, also at global route). "Before repair" is the
function SDC with ``scan_en`` free, as hold repair sees it.

==========================================  ==============  ==============
Figure                                      Stripe order    Leaf order
==========================================  ==============  ==============
Hops within one leaf                        9,386           22,405
SI pins under the hold margin, before       5,914           335
SI hold WNS at FF, before repair (ps)       -34.6           -55.0
Hold buffers added at the tree              9,356           2,572
... of them in front of SI pins             7,259           495
Placed cells after the tree                 96,760          89,885
Cell area after the tree (um2)              15,802.4        15,393.0
Setup WNS at SS after the tree (ps)         +85.9           +88.0
Shift hold WNS at FF after the tree (ps)    +4.2            +3.7
Shift hold WNS, SI pins only (ps)           +5.5            +4.7
Hold buffers added at global route          2,361           1,446
Hold buffers in front of SI pins, total     9,313           1,025
Placed cells after global route             99,149          91,355
Hold WNS at FF after global route (ps)      +6.8            +7.7
GCell edges over capacity / short           628 / 0         889 / 0
Track use at global route                   26.05%          26.97%
Wire length at global route (mm)            1,078.8         1,113.1
Shift wire between stages (mm)              43.4            61.8
Core chains, min / max flip-flops           1,490 / 1,491   1,490 / 1,491
Ring chain flip-flops                       127             127
==========================================  ==============  ==============

Placed cells exclude tap, fill and decap cells. Shift wire is the sum of
the Manhattan distances between consecutive stages. Of the shift hold
buffers at the tree, 484 sit on the 1,557 hops that still cross leaves
(one each) and 12 on port paths, as many as in the stripe order. The
worst SI pin before repair in the leaf order is the ``scan_in[3]`` port
path into ``u_reset_core.capture``, the first stage of chain 3, which took
two delay cells.

The bulk of the hold repair is now on function paths, since 2,077 of the
2,572 buffers at the tree are not in front of an SI pin. The five worst
``clk_core`` paths of the hold report after the tree are shift hops that
cross from one leaf to another (four of them behind clock gates), straight
from QN to SI with no buffer, and they pass at +6.2 to +6.6 ps. The ``clk_ring`` group is led by ``ring_in_data`` inputs
at +5.0 ps:

.. code-block:: text

   Startpoint: u_intake.fifo_data[174]$_DFF_P_
   Endpoint: u_intake.fifo_data[390]$_DFF_P_
        2    1.4   14.6   29.4  157.6 v u_intake.fifo_data[174]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   14.6    0.1  157.6 v u_intake.fifo_data[390]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                  6.2   slack (MET)
   Startpoint: ring_in_data[40] (input port clocked by clk_ring)
   Endpoint: u_ring_node.ring_out_data[40]$_DFF_P_
                                  5.0   slack (MET)

The shift-mode worst hold at global route (-1.3 ps leaf order, -1.2 ps
stripe order) is at the data inputs of ``u_list_mem.u_sram_g1_l0``, not
on a shift path.

5 Checks
========

The traced-chain part of ``flow/check_floorplan.py`` passed on the DEF of
the tree stage and on one written from the global-route database: 17
chains from port to port, 23,979 of 23,979 flip-flops on a chain, no
mixed clock and core chains of 1,490 to 1,491. ``make check-floorplan``
passed on the placement (27 checks). The shift simulation
(``make check-scan-shift``) passed on netlists written from the tree stage
and from global route, with the new chain file. It failed as it should
with chain 5 given one stage too few (1,547 mismatches). The equivalence
check of the global-route netlist against the RTL (``make equiv-place``
with that netlist, ``scan_en`` at 0) ended equivalent.

6 Not run
=========

Detailed routing, the final stage, extraction and sign-off were not run,
so every figure is the flow's own, on estimated wires. Shift timing was
not run on extracted parasitics. ``make test`` was not run. The shift
simulation reads only chain lengths, so the stripe-order chain file,
whose lengths are the same, also passed against the leaf-order netlist.
The order in the new file was compared with the layout by a one-off
trace (23,979 stages agree), which is not part of the flow or the checks.
The leaf order costs 18.4 mm of shift wire and 261 more GCell edges over
capacity at global route, with none short of tracks. Ordering leaves by
clock arrival, which could remove more of the 484 cross-leaf buffers, was
not tried.
