=================================================
Oxbow-PLB Placement at Eight Contexts, Congestion
=================================================

1 Runs
======

After the first placement the RTL default of ``WALK_CONTEXTS`` became 8,
and the netlist was synthesized twice more. The runs on these netlists
are listed in the table below. All went to global placement with the
flow of the first placement record, except for the setting named.

==================  ====================  ===================================
Run                 Netlist               Change
==================  ====================  ===================================
place_second        RTL at 101c066        none (inbound block at 2.0 times)
place_spread_3      RTL at 101c066        inbound block at 3.0 times
place_density_50    RTL at 101c066        ``PLACE_DENSITY`` 0.50 for 0.60
place_third         RTL at d16dff4        none
==================  ====================  ===================================

A trial global route (``global_route -allow_congestion``, stock layer
adjustment of 0.25) was made after legalization (the stock resize and
detailed placement steps) on copies of three runs, and a trial
``repair_timing -setup`` on one. Neither is part of ``make place``.

2 Results
=========

The figures at the slow corner after global placement are given in the
table below, with the trial global route where one was made.

==================  ========  =========  ======  ==========  ===========  ==========
Run                 WNS (ps)  TNS (ps)   Cells   Area (um2)  GR overflow  Above 100%
==================  ========  =========  ======  ==========  ===========  ==========
place_first         +42.3     0.0        92,042  17,121.6    40,281       11.8%
place_second        +33.2     0.0        86,916  15,006.2    49,355       14.2%
place_spread_3      -118.9    -847.5     87,136  15,021.2
place_density_50    -15.4     -75.1      88,071  15,084.0    48,947       15.0%
place_third         -94.1     -337.5     87,475  15,032.9
==================  ========  =========  ======  ==========  ===========  ==========

GR overflow counts the GCell edges short of tracks, and the last column
is the share of the die whose demand passes what detailed routing can
fill. The placement overflow of every run was 0.094 to 0.096.

3 Inbound block size
====================

In place_first the block was filled by its members, and 3,000 unnamed
gates sat in the strip east of the list row beside it. place_spread_3
gave the block three times the members' area (84 um for 69 um), so that
gates around it could move in. The read select then
spans the larger square and the worst path lost 152 ps:

.. code-block:: text

   u_inbound.lst_rdata[316]$_DFFE_PP_/D   1083.50   1202.45   -118.95 (VIOLATED)

The block stays at twice the members' area (``INBOUND_BLOCK_SPREAD``).

4 Congestion
============

The trial route of place_second overflows only in the east third of the
die. Binned by 20 um, the overflow lies along the west and north edges of
the inbound block (x = 180 to 200 um and y = 140 to 160 um), above the
east end of the list row (x = 240 to 260 um, y = 80 to 100 um, the
tightest at 304%), and in the lane 0 channel column. That is where the
four 128-bit lanes, the five 512-bit FIFO entries and the 512 output bits
meet. Layers M2 to M7 were used to 32% to 47% overall. A lower target
density (place_density_50) spread the cells but left the overflow as it
was (48,947 edges) and cost 49 ps, so it was not kept. The next stage
can take this up with layer adjustments that allow for the straps on M5
to M7 in place of the flat 0.25.

5 Timing of place_third
=======================

The last netlist misses the target of about -57 ps at global placement.
Only four endpoints fail, all in the output register of the inbound read
mux, all from its read select:

.. code-block:: text

   Startpoint: u_inbound.p3[2]$_DFFE_PP_
   Endpoint: u_inbound.lst_rdata[335]$_DFFE_PP_
        1   22.3  285.1  145.8  744.9 ^ rebuffer8440/Y (INVx1_ASAP7_75t_L)
        7   17.3  235.9  194.2  939.1 v rebuffer8441/Y (INVx1_ASAP7_75t_L)
                             -94.1   slack (VIOLATED)

The select fans out to all 512 mux bits, and the placer's own buffering
left two one-finger inverters on long wires (285 ps of slew). After
legalization the miss was -126.6 ps on the same four endpoints. One pass
of the stock ``repair_timing -setup`` on that copy took 21 s and gave
+124.4 ps with no failing endpoint, so the miss is a matter of buffering
that the repair after the clock tree will do, not of placement.

6 Size
======

At eight contexts the design places 87,475 cells (place_third),
1.8 times the planned 48,000, at 57.6% placement utilization (cells, taps
and macros over the core). The outline of place_third is 257.040 x
183.600 um of core in a die of 261.360 x 187.920 um, at 51.96% starting
utilization, with the bump grid offset (2.5, 10.0) um from the die
origin.

7 Not checked
=============

The trial routes had no clock tree and no repair. Hold, the clock tree,
IR drop at the bump offset and detailed routing were not run.
