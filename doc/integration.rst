===========================
Oxbow-PLB Integration Notes
===========================

1 Block
=======

Oxbow-PLB (``oxbow_plb``) is the scatter-gather page-list builder of the switch, one flat hard block for each GPU-facing x16 port. It is built on ASAP7 with a seven-layer metal stack and holds no shape on M8, M9, V7 or V8. The die is 263.088 x 187.920 um. The block has one supply pair (VDD and VSS), fed from flip-chip bumps on its M7 straps, and no pad. Its ports and behaviour are defined in Oxbow-PLB Interface.

The block is signed off as release 1.3, the fix of release 1.2 in the metal and via layers alone: a directory entry with bit 7 set now ends the walk with PAGE_FAULT (Oxbow-PLB Specification, section 13, fifth change). The fix uses one spare cell, and every cell, fill included, keeps its place, size and flavour (section 9). The views are built from the fixed layout. Oxbow-PLB Release 1.3 gives its sign-off runs and figures.

What the chip must take again from release 1.2:

- LEF: nothing. The LEF abstract of the fixed layout equals release 1.2's byte for byte, and no pin, obstruction or supply pin moved.
- Liberty: the new abstracts. They hold the same arcs and lines as release 1.2's, and their table values differ by at most 0.01 ps, from the extraction of the fixed layout, so timing at the chip moves by no more than that.
- GDS, netlist and SPEF: the new files. The GDS differs from release 1.2's only on M2 to M6 and V1 to V5, and the netlist by one spare cell's connections.
- SDC, stack set-up script, pins, clocks, resets, bumps and scan chains: unchanged.

2 Views
=======

The views in the following table are delivered with the block. ``make views`` builds them in ``build/views/`` from the routed layout after the metal fix stage, and the notes on each file are given in Oxbow-PLB Hand-off Views.

===================== ==================== =================================================================
View                  Corners or modes     Content
===================== ==================== =================================================================
GDS                   None                 Merged layout, cells and macros included, M1 to M7
Netlist               None                 Routed netlist with the scan chains, without fill, decap and tap
Physical netlist      None                 The same with every fill, decap and tap cell
LEF                   None                 Pins as placed, obstructions on M1 to M7, VDD and VSS on M7
Liberty               SS, TT, FF           Timing model with the extracted wires, one corner a file
SPEF                  SS, TT, FF           Extracted parasitics (one rule set, so the files hold equal wires)
SDC                   ``func``, ``shift``  Stand-alone constraints in ps and fF, port delays as numbers
Stack set-up script   None                 Makes the seven-layer platform from the installed ASAP7 kit
===================== ==================== =================================================================

Every view assumes the seven-layer platform, and the chip must be built on the same platform copy (section 8). The LEF and Liberty abstracts are also committed in ``views/``, and sign-off proves them equal to a rebuild.

3 Pins
======

Each interface lies on one edge, with 597 signal pins on the north edge, 563 on the east, 142 on the south and 196 on the west. Pins are on M5 on the north and south edges and on M4 on the east and west edges, each 0.024 um wide and 0.084 um deep. The following table gives every port with its edge, the range of its pin centres along that edge (x on the north and south edges, y on the east and west edges, from the die origin), its clock and its budget in the ``func`` mode. The budget is the external delay, the same for input and output, as a share of the clock period. In the ``shift`` mode every port has 40% of the 10 ns period. Against release 1.1, 1,076 pins moved along their edges, by at most 37.4 um (``lst_rdata[137]``), because the pin placer follows the cells and the spare modules changed the placement. Every pin keeps its edge, layer and group, but the chip must take the LEF of release 1.2. Release 1.3 keeps release 1.2's LEF and pins unchanged.

.. include:: integration_pins.inc

The budgets count from the mean clock arrival at the block's registers, so the chip's timing must place the block's port registers against the same reference. The stand-alone SDC holds them as numbers that include that arrival (section 4). Every output is driven from a flip-flop and every input goes to one, except the ready inputs ``sts_ready``, ``tbl_arready`` and ``lst_rready``, which also reach the hold enable of their channel's output register in the same cycle (for ``lst_rready``, the enable of that register's clock gate). No port reaches an SRAM macro without a flip-flop between them. ``ring_node_id`` is a static strap and is timed as a ring input.

4 Clocks
========

The clocks are given in the following table. They are asynchronous to each other in both modes.

============ ==================== ============== ==========================================
Clock        Function mode        Shift mode     Insertion delay limit
============ ==================== ============== ==========================================
``clk_core`` 875 MHz (1,142.8 ps) 100 MHz        350 ps to every sink, macros included
``clk_ring`` 125 MHz (8 ns)       100 MHz        None
============ ==================== ============== ==========================================

The clock arrival at the registers was measured on the ECO output of route_tenth (commit 5dc3524, the layout of run signoff_tenth) by ``make views``, with the extracted wires, the ``func`` SDC and the BUFx4 driving cell that it sets on the clock pins, one session a corner, and measured again on the fixed layout of release 1.3 by its ``make views``, which gave the same figures, since the fix changed no clock net. The following table gives the results in ps. An arrival is the midpoint of the early and late arrival at a register clock pin. The late arrival includes the 5% late derate. Port registers are the flip-flops that take data from a signal input or drive an output (1,396 on ``clk_core`` and 106 on ``clk_ring``), and the spread is the largest difference between their arrivals.

======= ============ ============ ============ ============ ============= =============
Corner  Clock        Registers    Mean         Latest late  Port regs     Spread at
                     (min to max)                           (min to max)  port regs
======= ============ ============ ============ ============ ============= =============
SS      ``clk_core`` 222.1-269.4  249.3        288.4        227.3-267.6   40.3
TT      ``clk_core`` 173.6-212.8  191.4        227.5        177.9-210.9   33.0
FF      ``clk_core`` 148.7-184.2  160.5        196.8        150.8-182.2   31.5
SS      ``clk_ring`` 101.2-105.3  103.3        114.9        102.4-103.9   1.5
TT      ``clk_ring`` 75.9-79.7    78.2         86.6         77.5-78.8     1.3
FF      ``clk_ring`` 62.3-66.1    64.5         71.6         63.8-65.0     1.2
======= ============ ============ ============ ============ ============= =============

The ten SRAM macro clock pins arrive at 282.7 ps at the latest at SS (late, estimate), 12 ps ahead of the registers' mean by design, so the largest ``clk_core`` insertion delay, macros included, is 288.4 ps at a register against the 350 ps limit. The ``func`` SDC of the views counts setup of the ports from the SS arrival and hold from the FF arrival, so it must not be used to judge setup at FF or hold at SS.

5 Resets
========

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pins, and each is synchronized into both clock domains inside the block, so the chip needs no synchronizer for them. Each must be held low for at least four ``clk_ring`` cycles (32 ns, or 28 ``clk_core`` cycles) with both clocks running. The two may be asserted in any order and may overlap. While a domain is in reset none of its ports accepts a transfer.

``rst_core_n`` is also ARESETn of ``cmd_``, ``sts_``, ``tbl_`` and ``lst_``, so the command processor, the fabric port and the drive side must drop their transfers with the block. After a core reset ``cmd_ready`` stays low for the 128-cycle walk-cache sweep. A ring reset alone leaves the core and its traffic running, and a core reset alone leaves the ring node forwarding. The effect of each reset is given in Oxbow-PLB Interface, section 8.

6 Power and bumps
=================

The block is fed at its own M7 strap segments under the package bumps. The bumps lie on a 50 um checkerboard, VDD and VSS alternating, each with a 16 um footprint. Under each footprint only the rail of that bump has M7 straps, so a footprint never meets both rails. The block must be placed with the bump grid offset (8.5, 3.5) um from its die origin, where a VDD bump lies. At that offset 12 VDD and 12 VSS bumps lie over the core, and the LEF gives VDD 36 and VSS 38 pin shapes, the strap segments whose centre lies under a footprint of their own rail.

The static IR drop is limited to 2.5% of the supply on each rail, for the block alone. In signoff_tenth it was 1.77% (12.4 mV) on VSS, at the walk-cache tag macro, and 1.37% on VDD. The drop of the chip's own grid up to the bumps comes on top of the block's. Both drop figures take 4 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, so they are estimates.

Power at the sustained workload of the testbench is 83.9 mW at the typical corner (signoff_tenth), of which 60.0 mW is in the macros and 1.4 uW in the spare cells. The whole sign-off run of release 1.3 (release_1_3) gave the same power and drop figures to the digits given here.

7 Scan
======

The block has 16 scan chains on ``clk_core`` and one on ``clk_ring``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In the ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz, and in the ``func`` mode ``scan_en`` must be held low. Every stage is a scan flip-flop with an inverted output, so a chain inverts the shifted value once for each stage and for each inverter on its path. The chains traced in the netlist of the ECO output of route_tenth are given in the following table, and ``make views`` traced the same chains in the netlist of release 1.3. The spare flip-flops are in no chain.

=================== ==================================== ============ ============ ================
Chain               Ports                                Clock        Flip-flops   Data at output
=================== ==================================== ============ ============ ================
0, 5, 10            ``scan_in[i]``, ``scan_out[i]``      ``clk_core`` 1,490 each   True
1-4, 6-9, 11-15     ``scan_in[i]``, ``scan_out[i]``      ``clk_core`` 1,491 each   Inverted
16                  ``scan_in[16]``, ``scan_out[16]``    ``clk_ring`` 177          Inverted
=================== ==================================== ============ ============ ================

``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree built after placement. The SDC treats it as a constant in each mode, so its delay through the tree is not timed.

8 Metal stack and keep-outs
===========================

The block's views are built on a copy of the installed ASAP7 platform that the stack set-up script makes (``setup_stack.py --out DIR``). It removes M8, M9, V7 and V8, and V9 and the pad layer that sit above them, from the technology LEF, the routing-layer and track settings, the RC settings, the extraction rules and the KLayout layer maps. Nothing else changes, so the kit's DRC and LVS decks apply as they are. The chip must be built and checked with that copy.

The block routes signals on M2 to M7 and carries its power grid on M1, M2 and M5 to M7, and its LEF obstructs M1 to M7 over the whole die. It therefore leaves no routing layer free above it, and the chip must route no wire across the block and place no cell or strap of its own inside the outline. The block needs no other keep-out. Signals connect only at the edge pins of section 3, and the supply only at the M7 pins under the bumps of section 6.

9 Spare cells
=============

The block carries 67 spare modules of 16 cells each, 1,072 cells in all, for fixes made in the metal and via layers alone (Oxbow-PLB Specification, section 14). Every spare instance is named ``spare_<module>_<cell>``, for example ``spare_07_nand_0``, and the tie nets of a module ``spare_<module>_hi`` and ``spare_<module>_lo``. The spare cells are FIXED in the layout and stand in the netlist views like any other cell, with their inputs on their module's tie nets and their outputs open. The spare flip-flop's clock is tied low, so a fix that uses it also connects its clock pin to a leaf net of ``clk_core`` near the module.

A fix on this base changes only metal and vias, and keeps every cell, fill included, where it stands. Its sign-off compares the fixed layout with the release layout under sign-off's frozen check. Release 1.3 used this section:

.. code-block:: toml

   [frozen]
   start = "$start/6_final.def"
   keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

``$start`` is the results folder of the release's ECO stage, which the fix stage rebuilds from an export of the release commit and refuses unless its DEF and GDS match the release's checksums. The section holds no routing layer, since the frozen check counts a new via between M1 and M2 as a change of M1, and the project's mask comparison shows instead that every layer up to M1 is unchanged. It needs no except list: a spare cell that takes new connections keeps its place, size and flavour, and the check passed with none. The fixes made so far and the spare cells that they use are listed in Oxbow-PLB Specification, section 14.6; release 1.3 uses ``spare_54_nand_0``, and 1,071 spare cells remain.

The chip needs nothing for the spare cells. They draw leakage only, as given in Oxbow-PLB Spare Cells and Clock Skew, section 1.

10 Known limits
===============

The ``fakeram_256x128`` and ``fakeram7_128x64`` macros have a typical Liberty view only. The block's sign-off reads it at SS and FF with a 10% derate, so the slack of every path into or out of a macro and the macro clock arrivals at SS and FF are estimates. The drop and power figures of section 6 rest on fixed macro power and are estimates too.

The stand-alone SDC is exact on the input ports. On the output ports it is pessimistic against the block's own sign-off, because a numeric delay earns no reconvergence credit for the clock path that it shares with the launching register. On route_tenth (``make views-compare`` in the release checkout of release 1.2) the worst output slack of ``clk_core`` read 8.1 ps less with the hand-off SDC at SS and 5.6 ps less at FF, and that of ``clk_ring`` 4.3 and 6.3 ps less, while every input path agreed within 0.01 ps. On the fixed layout of release 1.3 (``make views-compare`` in its release checkout) the four figures were the same to 0.1 ps (8.1, 5.6, 4.3 and 6.3 ps), and the input paths again agreed within 0.01 ps. On route_fifth it had been up to 19.3 ps at SS.
