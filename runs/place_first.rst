=======================================
Oxbow-PLB First Placement of the Design
=======================================

1 Runs
======

The layout flow took the synthesized netlist through the floorplan, the
power grid, the scan swap and stitching to global placement (``make
place``), on the seven-layer platform copy with the function-mode SDC,
both corners and four threads. Three runs of the full design and one
sizing run are recorded here. They are listed in the table below.

===================  ==============================  ==========================
Run                  Netlist                         Floorplan
===================  ==============================  ==========================
place_trial_open     synth_first (767068a)           inbound logic left free
place_trial_block    synth_first (767068a)           inbound block (section 7)
place_first          RTL at a2c1e32                  inbound block
place_contexts_8     RTL at a2c1e32, 8 contexts      inbound block
===================  ==============================  ==========================

Figures below are those of place_first unless a run is named. Every
slack rests on the typical-only SRAM views and is an estimate.

2 Outline
=========

The outline is derived from the synthesized netlist. Its standard-cell
area (14,245.0 um2, from the cell sizes of the library abstracts) and the
macro area (11,958.1 um2) set the core at 52% starting utilization. The
core is 1.4 times as wide as it is tall, and its width and height are
snapped to whole sites (0.054 um) and rows (0.27 um). The die adds a
margin of 2.16 um on every side, which is 40 sites, 8 rows and 45 tracks
of M4 and M5, so the macro grid of 0.432 um by 2.16 um starts at the die
origin. The outline that the flow printed is given in the table below.

==========================  =========================================
Figure                      Value
==========================  =========================================
Core                        265.734 x 189.810 um, (2.160, 2.160) to
                            (267.894, 191.970)
Die                         270.054 x 194.130 um
Aspect                      1.4000
Starting utilization        51.95%
==========================  =========================================

The outline follows the netlist until RTL freeze, when the printed values
are recorded here and kept.

3 Macros
========

The eight list macros form one row on the south edge as four pairs by
lane. In each pair the group 0 macro is mirrored (MY, pins east) and the
group 1 macro is unturned (R0, pins west), and the two face a channel of
12.096 um. Pairs stand back to back 1.728 um apart, with lane 0 at the
east end. The row stops 15.12 um short of the east core edge, so the
strip beside it has rows long enough for taps. Both walk-cache macros are
mirrored, pins east toward the walker, and stacked in the south-west
corner flush with the core edges. The lower-left corners of the macros
are given in the table below.

==================================  ==========  =======  ======
Instance                            x (um)      y (um)   Orient
==================================  ==========  =======  ======
u_list_mem.u_sram_g1_l0.u_macro     235.872     2.160    R0
u_list_mem.u_sram_g0_l0.u_macro     206.928     2.160    MY
u_list_mem.u_sram_g1_l1.u_macro     188.784     2.160    R0
u_list_mem.u_sram_g0_l1.u_macro     159.840     2.160    MY
u_list_mem.u_sram_g1_l2.u_macro     141.264     2.160    R0
u_list_mem.u_sram_g0_l2.u_macro     112.320     2.160    MY
u_list_mem.u_sram_g1_l3.u_macro     94.176      2.160    R0
u_list_mem.u_sram_g0_l3.u_macro     65.232      2.160    MY
u_walk_cache.u_sram_tag.u_macro     2.160       2.160    MY
u_walk_cache.u_sram_entry.u_macro   2.160       28.080   MY
==================================  ==========  =======  ======

Hard placement blockages cover each macro and a 1.08 um halo, and the
tap step cuts the rows by the same halo. Each channel is an exclusive
fence for the cells that touch only its two macros, 512 cells at 9% of
the channel. A soft blockage over the channel was tried on a stand-in and
stopped global placement (GPL-0303, no free row area for the fence), since
the placer keeps every cell out of a soft blockage, the lane's own
included.

4 Pins
======

Every bus lies on the edge of its interface, three tracks (0.144 um)
apart on M4 (east and west) or M5 (north and south). The spans are
given in the table below.

====================================================  =====  ======  ====================
Ports                                                 Pins   Edge    Span (um)
====================================================  =====  ======  ====================
``tbl_`` AR and R control, ``tbl_rdata[255:0]``        340    north   85.491 to 134.451
``clk_core``                                          1      north   135.027 (middle)
``tbl_rdata[511:256]``                                256    north   135.603 to 172.467
``lst_``                                              563    east    99.609 to 180.681
``cmd_``, ``sts_``                                    196    west    107.793 to 136.017
``ring_``, ``scan_``, ``clk_ring``, both resets       142    south   31.832 to 52.280
====================================================  =====  ======  ====================

5 Power grid and bumps
======================

The grid has M1 and M2 rails on every row and VDD and VSS strap pairs on
M5 to M7. A track counts as taken where a strap, widened by the 72 nm
wide-metal spacing and half a wire, covers it. The straps are given in
the table below.

=====  ========  =======  =====  ========  ===========  ===========
Layer  Dir       Width    Gap    Pitch     Plan share   Measured
=====  ========  =======  =====  ========  ===========  ===========
M5     vertical  0.120    0.072  5.400     n/a          n/a
M6     horiz.    0.288    0.096  3.456     24.5%        24.0%
M7     vertical  0.544    0.128  5.632     24.7%        22.9%
=====  ========  =======  =====  ========  ===========  ===========

The V6 arrays use a cut pitch of 0.078 um, so the cuts stand 46 nm
apart. The macros take their M4 rails through V4 from the M5 straps
above them. The bumps lie on a 50 um checkerboard, VDD where the column
and row numbers add to an even number, with a 16 um footprint. The offset
of the grid to the die origin is (10.5, 10.5) um, which puts a bump of
each rail within 34.6 um of both ends of the list row and of the
walk-cache corner. Under each footprint the M7 straps of the other rail
are cut, with their V6 vias, and that rail runs on across the footprint
on M6. Both nets passed the grid connectivity check after the cuts. The
24 bump centres over the core are given in the table below, one row for
each x and one column for each y, both in um.

=======  ========  ========  =========  =========
x        y 10.5    y 60.5    y 110.5    y 160.5
=======  ========  ========  =========  =========
10.5     VDD       VSS       VDD        VSS
60.5     VSS       VDD       VSS        VDD
110.5    VDD       VSS       VDD        VSS
160.5    VSS       VDD       VSS        VDD
210.5    VDD       VSS       VDD        VSS
260.5    VSS       VDD       VSS        VDD
=======  ========  ========  =========  =========

The supply pins are the M7 strap segments under each footprint (two or
three a bump). The footprints and these feed points are written for the
IR analysis with each run.

6 Scan
======

All 28,715 flip-flops were swapped to their SDFH twins after the
floorplan, and stitched by location after the first global placement.
The 16 ``clk_core`` chains hold 1,787 or 1,788 flip-flops each, one
vertical stripe of the core apiece, and the ``clk_ring`` chain holds 121.
Each chain climbs the west half of its stripe and comes down the east
half, so both ends lie near the south edge. 63 flip-flops whose data
comes from the other clock or from a reset pin were kept off the chain
ends. Every SDFH stage outputs QN, so each stage inverts the shifted
value. ``scan_en`` reaches its 28,912 pins through a tree of 1,927
buffers, with no net driving more than 32 pins.

7 Timing and the inbound block
==============================

place_trial_open missed the target of about -57 ps (5% of the period) at
the slow corner. All 165 failing endpoints were entries of the inbound
output FIFO, all starting at ``lst_rready``:

.. code-block:: text

   Startpoint: lst_rready (input port clocked by clk_core)
   Endpoint: u_inbound.fifo_data[2][394]$_DFFE_PP_
                         514.3  514.3 v input external delay
      31   75.6   22.6   22.8  793.7 ^ rebuffer9205/Y (BUFx12f_ASAP7_75t_SL)
       1    0.7  169.5  348.6 1142.4 v _113423_/Y (OAI22x1_ASAP7_75t_L)
                             -70.9   slack (VIOLATED)

The ready input arrives at 45% of the period and enables every bit of
the five FIFO entries. The placer had put each lane's FIFO bits beside
that lane's channel, pulled by the lane registers that feed them, so the
entries spread from x = 56 um to 264 um and y = 20 um to 113 um, and
the last enable net alone ran some 75 um. The fix keeps the inbound
registers and the gates on their data pins (9,344 cells, 2,291 um2) in
one square at the east end of the band above the row, beside the
``lst_`` pins, twice their area in size (69 um). The region is inclusive,
so repair and other cells may still use it. The long wires are now the
lane registers into the FIFO, which have the whole cycle. The figures
before and after are given in the table below.

=====================  =================  ==================  ============
Figure                 place_trial_open   place_trial_block   place_first
=====================  =================  ==================  ============
WNS, SS (ps)           -70.9              +17.2               +42.3
TNS, SS (ps)           -5,694.8           0.0                 0.0
Placed cells           91,494             91,517              92,042
Cell area (um2)        17,085.6           16,947.1            17,121.6
Placement overflow     0.097              0.094               0.095
=====================  =================  ==================  ============

The worst path of place_first stays inside the inbound block, from the
FIFO read pointer through the read mux to the output register
(``u_inbound.lst_rdata[219]``, +42.3 ps). No path of the lane channels
or the list row is among the worst, so the row arrangement of section 3
stands.

8 Size and WALK_CONTEXTS
========================

The placed instance count leaves out taps, fill and decap and includes
the port buffers, the ``scan_en`` tree and the placer's repair buffers.
Placement utilization counts cells, taps and macros over the core. The
counts at both ends of the accepted context range are given in the table
below.

======================  ==============  ================
Figure                  16 contexts     8 contexts
======================  ==============  ================
Synthesized cells       83,571          69,608
Placed cells            92,042          76,913
Cell area (um2)         17,121.6        13,659.4
Placement utilization   58.0%           57.4%
WNS, SS (ps)            +42.3           +2.6
======================  ==============  ================

Each context costs about 1,890 placed cells, so even 8 contexts place
1.6 times the planned 48,000. The count nearest 48,000 is reached at 8,
and no value in range comes near it.

9 Checks
========

The floorplan check passed on place_first (27 passed, 0 failed). It was
shown to fail on a copy of the placed DEF in which one list macro was
flipped to MX (FS in DEF), with exit status 1:

.. code-block:: text

   FAIL  macro u_list_mem.u_sram_g1_l2.u_macro FS at (141.264, 2.16) is R0 or MY, inside the core, on the grid
   26 passed, 1 failed

The constraint lint of the floorplan and placement logs passed. The
sign-off early run on the placed DEF of place_first gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed. Not checked yet: routability
(global routing), hold, the clock tree, and IR drop at the bump offset.
Global placement leaves a few hundred cells over the macro halos, which
legalization moves to rows, so the check judges movable cells only on a
legalized DEF.
