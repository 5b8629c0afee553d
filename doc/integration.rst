===========================
Oxbow-PLB Integration Notes
===========================

1 Block
=======

Oxbow-PLB (``oxbow_plb``) is one flat hard block on ASAP7 with a seven-layer metal stack. It uses M1 to M7 only and holds no shape on M8, M9, V7 or V8. It has one supply pair (VDD and VSS), is fed by flip-chip bumps on M7 straps, and draws no pad. The switch holds four instances, one for each GPU-facing x16 port. Its ports and behaviour are defined in Oxbow-PLB Interface, and its design in Oxbow-PLB Specification.

The block is not signed off yet. Figures that have not been measured are said to be not yet measured below, and the figures that have been measured are recorded in runs/.

2 Views
=======

The views in the following table are delivered with the block, and ``make views`` builds them from the routed database.

===================== =================== ============================================================================
View                  Corners or modes    Content
===================== =================== ============================================================================
GDS                   None                Merged layout, standard cells and macros included, M1 to M7
LEF                   None                Abstract with signal pins, M1 to M7 obstructions and the M7 supply pins
Liberty               SS, TT, FF          Timing models of the routed block, one corner to each file
Netlist               None                Routed Verilog netlist with scan chains stitched
SPEF                  One RC set          Extracted parasitics of the routed block, for every corner
SDC                   ``func``, ``shift`` Constraints of each mode, in ps and fF
Stack set-up script   None                Copies the ASAP7 platform and removes M8, M9, V7 and V8 from it
===================== =================== ============================================================================

Every view assumes the seven-layer platform that the stack set-up script (flow/setup_stack.py) makes, and the chip must be built with that same copy. The kit has one set of extraction rules, so one SPEF serves every corner. The Liberty views are written without the driving cell of the clock port, because the timing model would otherwise count it into every arc.

3 Pins
======

Each interface lies on one edge of the block, as the following table shows with the pin counts of place_third. Signal pins are on M4 on the east and west edges and on M5 on the north and south edges, three tracks (0.144 um) apart, so each bus takes the span of its width. The supply pins are the M7 strap segments under the bump footprints.

======= ========================================================================================= =====
Edge    Ports                                                                                     Pins
======= ========================================================================================= =====
North   ``clk_core`` (middle of the edge), ``tbl_`` (walker AXI4 read master)                     597
East    ``lst_`` (inbound AXI4 read slave)                                                        563
West    ``cmd_`` and ``sts_`` (command intake and status)                                         196
South   ``ring_``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``scan_in``,         142
        ``scan_out``
======= ========================================================================================= =====

The port budgets are given in Oxbow-PLB Interface, section 2. They count from the mean clock arrival at the block's registers, so the chip's timing must place the block's port registers against the same reference. Every output is driven from a flip-flop and every input goes to one, except the ready inputs ``sts_ready``, ``tbl_arready`` and ``lst_rready``, which also reach the hold enable of their channel's output register in the same cycle. The exact pin positions are in the LEF.

4 Clocks
========

The clocks are listed in the following table.

============ ==================== ============== ===============================================
Clock        Function mode        Shift mode     Insertion delay
============ ==================== ============== ===============================================
``clk_core`` 875 MHz (1,142.8 ps) 100 MHz        At most 350 ps to every sink, macros included
``clk_ring`` 125 MHz (8 ns)       100 MHz        Small tree, no bound
============ ==================== ============== ===============================================

The two clocks are asynchronous, and the only crossings inside the block are the register ring handshake and the reset synchronizers. The 350 ps insertion bound matches the command processor and the fabric port beside the block, so their clocks can be balanced to the block's without a detour. The measured insertion delay and skew of the routed block are not yet measured.

5 Resets
========

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous. Each is synchronized inside the block, so the chip needs no synchronizer for them. Each must stay low for at least four ``clk_ring`` cycles (32 ns) with both clocks running, and the two may be asserted in any order or together. ``rst_core_n`` is also ARESETn of ``cmd_``, ``sts_``, ``tbl_`` and ``lst_``, so it must reset the command processor's channel, the fabric port and the drive side with the block. A ring reset alone leaves the core running, and a core reset alone leaves the ring forwarding. After a core reset ``cmd_ready`` stays low for the 128-cycle walk-cache sweep. The effect of each reset is given in Oxbow-PLB Interface, section 8.

6 Power and bumps
=================

The block is fed at its M7 straps under the bump footprints. The package grid is 50 um with VDD and VSS alternating in a checkerboard and a 16 um footprint for each bump. Under each footprint only the rail of that bump has M7 straps, so a bump never meets both rails. The block's power grid assumes one offset of the core to the bump grid, and the chip must place the block at that offset. The offset follows the outline, which stands at RTL freeze and is kept from the first routed run on (Oxbow-PLB Specification, section 13). In route_second, the layout of the last whole sign-off run, the bump grid is offset (5.0, 10.5) um from the die origin, with a VDD bump at that point. At that offset sign-off gives a static drop of 2.40% on VDD and 3.34% on VSS, whose worst point lies at the walk-cache tag macro under the VDD bump, 44 to 48 um from the nearest VSS feeds (run signoff_second). The VSS drop is above the 2.5% limit and is an open item of the block.

The static IR drop at that offset and the power of the workload run are not yet measured. The drop is limited to 2.5% of the supply on each rail and is judged at the typical corner. That limit belongs to the block alone, so the drop of the chip's own grid up to the bumps must be budgeted on top of it.

7 Scan
======

The block has 16 scan chains on ``clk_core`` and one on ``clk_ring``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and chain 16 is the ring chain. In the ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz, and in the ``func`` mode ``scan_en`` must be held low. The chains of the two clocks are never mixed, and every clock gate passes the clock while ``scan_en`` is high. The 16 core chains are balanced within 10% of each other. The scan flip-flop of the library has only an inverted output, so every stage inverts the shifted value, and a chain of odd length returns its data inverted at ``scan_out``. The chains of place_third are given in the following table. The chains are stitched again in every layout run, so the routed netlist gives the final lengths.

============ ============= ======================
Chains       Clock         Flip-flops each
============ ============= ======================
0 to 15      ``clk_core``  1,490 (seven chains) or
                           1,491 (nine chains)
16           ``clk_ring``  127
============ ============= ======================

``scan_en`` is an ordinary input that reaches every scan flip-flop and clock gate (24,093 pins in place_third) through a buffer tree built after placement, in which no net drives more than 32 pins. In place_third the tree holds 1,632 buffers. The constraints treat ``scan_en`` as a constant in each mode (low in ``func``, high in ``shift``), so its delay through the tree is not timed.

8 Estimates
===========

The Liberty views of the ``fakeram_256x128`` and ``fakeram7_128x64`` macros are typical only. Their timing at the slow and fast corners is therefore derived from the typical view with a 10% derate, and every figure that rests on it is an estimate. That includes the slack of every path into or out of a macro in the block's Liberty views. The macro power used for the IR analysis is fixed at 4 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, so the drop figures are estimates too.
