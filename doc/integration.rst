===========================
Oxbow-PLB Integration Notes
===========================

1 Block
=======

Oxbow-PLB (``oxbow_plb``) is the scatter-gather page-list builder of the switch, one flat hard block for each GPU-facing x16 port. It is built on ASAP7 with a seven-layer metal stack and holds no shape on M8, M9, V7 or V8. The die is 263.088 x 187.920 um. The block has one supply pair (VDD and VSS), fed from flip-chip bumps on its M7 straps, and no pad. Its ports and behaviour are defined in Oxbow-PLB Interface.

The block is signed off as release 2.4, the 1.0 GHz grade: a new layout of the RTL of release 2.3 with the read path mended so that a held burst no longer takes the issue stage and the list memory while its slot fills (Oxbow-PLB Specification, section 13, the ninth change). The outline, pins and spare plan are those of releases 2.0 to 2.3. Releases 2.3, 2.2, 2.1 and 2.0 (the same grade) and release 1.3 (875 MHz) are rebuilt from their own commits. Oxbow-PLB Release 2.4 gives the sign-off runs and figures of the release.

What the chip must take again from release 2.3:

- LEF: nothing. The LEF abstract of release 2.4 equals release 2.3's, and so release 2.2's, 2.1's, 2.0's and 1.3's, byte for byte. No pin, obstruction or supply pin moved.
- Liberty: the new abstracts, one a corner, written from the new layout.
- SDC: the new stand-alone ``func`` SDC, whose port delays count from the clock arrivals of the new layout (section 4). The ``shift`` SDC is unchanged.
- GDS, netlist and SPEF: the new files. Every cell is placed anew, and only the macros, the spare modules and the pins stand where they stood.
- Scan: every chain is stitched anew, and its length and the sense of its data at ``scan_out`` change (section 7). The ports are unchanged.
- Spare cells: none in use (section 9).
- Stack set-up script, pins, resets and bumps: unchanged.
- Behaviour: a burst held for a line that the walker has not yet written is checked again only when that line is written, its slot changes state, the last older burst of its ID ends or it times out, and a burst of at most eight beats whose first line is unwritten enters the hold table without taking the issue stage (Oxbow-PLB Design Review, V14). Drives that read lists ahead of the walker therefore no longer slow reads of finished lists or the walker. Oxbow-PLB Interface, section 5.4 lists the cases, all with a hold or the hold table, in which the next burst leaves later. No outcome of a read or command changes.

2 Views
=======

The views in the following table are delivered with the block. ``make views`` builds them in ``build/views/`` from the routed layout after its timing ECO stage, and the notes on each file are given in Oxbow-PLB Hand-off Views.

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

Each interface lies on one edge, with 597 signal pins on the north edge, 563 on the east, 142 on the south and 196 on the west. Pins are on M5 on the north and south edges and on M4 on the east and west edges, each 0.024 um wide and 0.084 um deep. The following table gives every port with its edge, the range of its pin centres along that edge (x on the north and south edges, y on the east and west edges, from the die origin), its clock and its budget in the ``func`` mode. The budget is the external delay, the same for input and output, as a share of the clock period. In the ``shift`` mode every port has 40% of the 10 ns period. Against release 1.1, 1,076 pins moved along their edges, by at most 37.4 um (``lst_rdata[137]``), because the pin placer follows the cells and the spare modules changed the placement. Every pin keeps its edge, layer and group, but the chip must take the LEF of release 1.2. Release 1.3 keeps release 1.2's LEF and pins unchanged, and release 2.0 places every signal pin at its release 1.3 position (flow/pin_positions.tsv, written from that LEF by flow/pin_table.py) before the pin placer runs, and release 2.1 keeps those positions.

.. include:: integration_pins.inc

The budgets count from the mean clock arrival at the block's registers, so the chip's timing must place the block's port registers against the same reference. The stand-alone SDC holds them as numbers that include that arrival (section 4). Every output is driven from a flip-flop and every input goes to one, except the ready inputs ``sts_ready``, ``tbl_arready`` and ``lst_rready``, which also reach the hold enable of their channel's output register in the same cycle (for ``lst_rready``, the enable of that register's clock gate). No port reaches an SRAM macro without a flip-flop between them. ``ring_node_id`` is a static strap and is timed as a ring input.

4 Clocks
========

The clocks are given in the following table. They are asynchronous to each other in both modes.

============ ==================== ============== ==========================================
Clock        Function mode        Shift mode     Insertion delay limit
============ ==================== ============== ==========================================
``clk_core`` 1.0 GHz (1,000 ps)    100 MHz        350 ps to every sink, macros included
``clk_ring`` 125 MHz (8 ns)       100 MHz        None
============ ==================== ============== ==========================================

The clock arrival at the registers was measured on the layout of release 2.4 by ``make views``, with the extracted wires, the ``func`` SDC and the BUFx4 driving cell that it sets on the clock pins, one session a corner. The following table gives the results in ps. An arrival is the midpoint of the early and late arrival at a register clock pin. The late arrival includes the 5% late derate. Port registers are the flip-flops that take data from a signal input or drive an output (1,395 on ``clk_core`` and 106 on ``clk_ring``), and the spread is the largest difference between their arrivals.

======= ============ ============ ============ ============ ============= =============
Corner  Clock        Registers    Mean         Latest late  Port regs     Spread at
                     (min to max)                           (min to max)  port regs
======= ============ ============ ============ ============ ============= =============
SS      ``clk_core`` 227.8-258.2  240.0        280.5        231.9-251.1   19.2
TT      ``clk_core`` 172.2-200.6  184.3        217.1        177.1-196.2   19.1
FF      ``clk_core`` 141.0-170.4  155.0        184.1        147.8-168.4   20.5
SS      ``clk_ring`` 105.8-108.6  107.8        117.8        106.9-108.6   1.7
TT      ``clk_ring`` 79.7-82.2    81.5         88.4         81.0-82.2     1.2
FF      ``clk_ring`` 65.7-67.7    67.1         72.6         66.6-67.7     1.0
======= ============ ============ ============ ============ ============= =============

The ten SRAM macro clock pins arrive at 268.4 ps at the latest at SS (late, estimate), so the largest ``clk_core`` insertion delay, macros included, is 280.5 ps at a register against the 350 ps limit. The project's clock-tree check reads a skew of 36.7 ps at SS over every ``clk_core`` register and SRAM clock pin (late arrivals from 243.7 to 280.4 ps, latest at a scoreboard register, release 2.4's make signoff run), against 31.6 ps in release 2.3, and 32.8 ps at FF. The ``func`` SDC of the views counts setup of the ports from the SS arrival and hold from the FF arrival, so it must not be used to judge setup at FF or hold at SS.

5 Resets
========

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pins, and each is synchronized into both clock domains inside the block, so the chip needs no synchronizer for them. Each must be held low for at least four periods of the ``clk_ring`` in use (32 ns at 125 MHz, 40 ns at 100 MHz) with both clocks running. The two may be asserted in any order and may overlap. While a domain is in reset none of its ports accepts a transfer.

``rst_core_n`` is also ARESETn of ``cmd_``, ``sts_``, ``tbl_`` and ``lst_``, so the command processor, the fabric port and the drive side must drop their transfers with the block. After a core reset ``cmd_ready`` stays low for the 128-cycle walk-cache sweep. A ring reset alone leaves the core and its traffic running, and a core reset alone leaves the ring node forwarding. The effect of each reset is given in Oxbow-PLB Interface, section 8.

6 Power and bumps
=================

The block is fed at its own M7 strap segments under the package bumps. The bumps lie on a 50 um checkerboard, VDD and VSS alternating, each with a 16 um footprint. Under each footprint only the rail of that bump has M7 straps, so a footprint never meets both rails. The block must be placed with the bump grid offset (8.5, 3.5) um from its die origin, where a VDD bump lies. At that offset 12 VDD and 12 VSS bumps lie over the core, and the LEF gives VDD 36 and VSS 38 pin shapes, the strap segments whose centre lies under a footprint of their own rail.

The static IR drop is limited to 2.5% of the supply on each rail, for the block alone. In the sign-off run of release 2.4, with the activity of the workload at 1.0 GHz, it was 1.90% (13.3 mV) on VSS and 1.48% on VDD (1.90% and 1.47% in release 2.3, 1.91% and 1.47% in releases 2.2 and 2.1, 1.90% and 1.47% in release 2.0, 1.77% and 1.37% at 875 MHz in release 1.3). The drop of the chip's own grid up to the bumps comes on top of the block's. Both drop figures take 4 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, so they are estimates.

Power at the sustained workload of the testbench is 89.4 mW at the typical corner at 1.0 GHz (release 2.4, 88.9 mW in release 2.3, 89.0 mW in release 2.2 and 88.9 mW in releases 2.1 and 2.0), of which 63.3 mW is in the macros, against a bound of 99.4 mW. At 875 MHz release 1.3 drew 83.9 mW.

7 Scan
======

The block has 16 scan chains on ``clk_core`` and one on ``clk_ring``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In the ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz, and in the ``func`` mode ``scan_en`` must be held low. Every stage is a scan flip-flop with an inverted output, so a chain inverts the shifted value once for each stage and for each inverter on its path. The chains that ``make views`` traced in the netlist of release 2.4 are given in the following table. The flow stitches every chain anew in each new layout, so their lengths and the sense of their data at the output follow the layout. The shift simulation of the layout netlist checks the order of every flip-flop in each chain against that file. The spare flip-flops are in no chain.

============================ ==================================== ============ ============ ================
Chain                        Ports                                Clock        Flip-flops   Data at output
============================ ==================================== ============ ============ ================
0, 1, 3, 5, 7, 8, 10, 12, 14 ``scan_in[i]``, ``scan_out[i]``      ``clk_core`` 1,493 each   Inverted
2, 4, 6, 9, 11, 13, 15       ``scan_in[i]``, ``scan_out[i]``      ``clk_core`` 1,494 each   True
16                           ``scan_in[16]``, ``scan_out[16]``    ``clk_ring`` 177          Inverted
============================ ==================================== ============ ============ ================

``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree built after placement. The SDC treats it as a constant in each mode, so its delay through the tree is not timed.

8 Metal stack and keep-outs
===========================

The block's views are built on a copy of the installed ASAP7 platform that the stack set-up script makes (``setup_stack.py --out DIR``). It removes M8, M9, V7 and V8, and V9 and the pad layer that sit above them, from the technology LEF, the routing-layer and track settings, the RC settings, the extraction rules and the KLayout layer maps. Nothing else changes, so the kit's DRC and LVS decks apply as they are. The chip must be built and checked with that copy.

The block routes signals on M2 to M7 and carries its power grid on M1, M2 and M5 to M7, and its LEF obstructs M1 to M7 over the whole die. It therefore leaves no routing layer free above it, and the chip must route no wire across the block and place no cell or strap of its own inside the outline. The block needs no other keep-out. Signals connect only at the edge pins of section 3, and the supply only at the M7 pins under the bumps of section 6.

9 Spare cells
=============

The block carries 67 spare modules of 16 cells each, 1,072 cells in all, for fixes made in the metal and via layers alone (Oxbow-PLB Specification, section 14). Every spare instance is named ``spare_<module>_<cell>``, for example ``spare_07_nand_0``, and the tie nets of a module ``spare_<module>_hi`` and ``spare_<module>_lo``. The spare cells are FIXED in the layout and stand in the netlist views like any other cell, with their inputs on their module's tie nets and their outputs open. The spare flip-flop's clock is tied low, so a fix that uses it also connects its clock pin to a leaf net of ``clk_core`` near the module.

A fix on this base changes only metal and vias, and keeps every cell, fill included, where it stands. Its sign-off compares the fixed layout with the release layout under sign-off's frozen check. Release 1.3, the fix of release 1.2, used this section, with ``$start`` the results folder of the release's ECO stage rebuilt from the release commit:

.. code-block:: toml

   [frozen]
   start = "$start/6_final.def"
   keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

The section holds no routing layer, since the frozen check counts a new via between M1 and M2 as a change of M1, and a mask comparison shows instead that every layer up to M1 is unchanged. It needed no except list. Releases 2.0, 2.1 and 2.3 carry the whole plan with no spare cell in use, so all 1,072 are free for a fix of release 2.3. Release 2.2 is a functional ECO, which adds cells, so its frozen check kept the ports, placement, pins, pin order and outline, with the 13 replaced gates of the old check excepted. Its stage used 21 spare cells in place of patch gates, listed in Oxbow-PLB Specification, section 14.6. The fixes made so far are listed in Oxbow-PLB Specification, section 14.6, and the fix of release 1.3 lies only in that release.

The chip needs nothing for the spare cells. They draw leakage only, as given in Oxbow-PLB Spare Cells and Clock Skew, section 1.

10 Known limits
===============

The ``fakeram_256x128`` and ``fakeram7_128x64`` macros have a typical Liberty view only. The block's sign-off reads it at SS and FF with a 10% derate, so the slack of every path into or out of a macro and the macro clock arrivals at SS and FF are estimates. The drop and power figures of section 6 rest on fixed macro power and are estimates too.

The stand-alone SDC is exact on the input ports. On the output ports it is pessimistic against the block's own sign-off, because a numeric delay earns no reconvergence credit for the clock path that it shares with the launching register. On the layout of release 2.1 (``make views-compare`` in its release checkout) the worst output slack of ``clk_core`` read 25.6 ps less with the hand-off SDC at SS and 4.7 ps less at FF, and that of ``clk_ring`` 8.1 and 4.9 ps less, while every input path agreed within 0.01 ps. On release 2.0 the four figures were 14.0, 6.6, 4.5 and 2.6 ps, and on release 1.3 8.1, 5.6, 4.3 and 6.3 ps.