=====================================
Oxbow-PLB Power and Area Recovery
=====================================

1 Where the power goes
======================

Release 1.0 draws 93.9 mW at the typical corner on the sustained workload,
in the release run release_1_0 (``signoff run --release`` on commit 91c0f73).
The macros take 60.0 mW of it, of which 35.0 mW is the allowance that the
sign-off configuration adds for the ten SRAMs. The power of that run is
split as given in the following table.

===============================  ========
Part                             mW
===============================  ========
Macros                           59.95
Sequential cells                 18.12
Clock network                    9.33
Combinational cells              6.47
Total                            93.88
===============================  ========

The logic draws 33.9 mW, and flip-flops and clock take 27.5 mW of it. The
release netlist has 24,030 registers. The counts by unit in the following
table were made from the synthesized netlist of that run by
``make register-counts`` (``checks/register_power.py``). A bit is gated when
an integrated clock gate drives its clock pin, through buffers and
inverters only.

.. include:: register_counts_release_1_0.inc

The load rate and the power of each register group were taken from the
final netlist of the same run, with the pin activity and the per-instance
power that its power step computed on the sustained workload of the bench
(``make register-power``). The load rate of a gated bit is the duty of its
gate's enable. For an ungated bit with an AO32 at D it is one minus the
probability that the AO32 passes the register's own value on, from the
duties of its other inputs taken as independent. A bit with neither, whose
register has no enable in the RTL, loads on every cycle. For the rest the
rate is not known and shown as "-". The clock column shares out the power
of each leaf clock driver over the registers that it clocks, so the trunk of
the tree is not in it.

.. include:: register_power_release_1_0.inc

Two ungated banks of 512-bit lines draw most of the register power. The
list memory's staging queue (``u_list_mem.queue_data``, 4,096 bits) loads on
21% of the cycles and takes 4.68 mW in its flip-flops and 1.69 mW of leaf
clock. The inbound unit's beat FIFO (``u_inbound.fifo_data``, 2,560 bits)
and its entries (``entry``, ``entry_timer``, ``queue``, 1,168 bits) load on
under 1% of the cycles and take 4.16 mW and 1.35 mW. Each of these bits is
clocked on every cycle and holds its value through an AO32 fed back from an
inverter on its QN, so the same banks also hold most of the AO32 cells and
the output inverters. A gated bit of the formatter, by contrast, takes
about 0.13 uW against 1.1 uW for an ungated one. The scoreboard, walk cache,
register file and ring node are small beside them (1.1, 0.52, 0.46 and
0.04 mW with their clock share).

2 Clock gating
==============

The banks that load only on an enable were put behind the block's clock
gate, ``plb_clock_gate`` with ``scan_en`` at its test enable, in place of
their hold multiplexers: first the inbound beat FIFO, hold entries and
output register and the list memory's line queues, then the scoreboard,
walk cache, register file and ring node banks of 8 bits or more whose
enable is idle on most cycles. Oxbow-PLB Specification, section 13, lists
every gated group with its enable and its load share, and every bank that
was left on the free clock with the reason. The RTL keeps every register
name and its polarity. Sign-off's rtl check, run on the final netlist of
release 1.0 against the changed RTL (``signoff run --only rtl`` with that
layout's results), passed all six items, so the change is proved not to
alter what the ports see:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 160 s
           note: compared only with scan_en = 0

Synthesis now gives the register counts of the following table (make
register-counts on the netlist of the layout below).

.. include:: register_counts_route_seventh.inc

The gates moved 9,112 more register bits behind a clock gate and took 383
AO32 cells and 1,795 output inverters out of the netlist, and synthesis
fell from 79,085 to 68,710 cells. The list memory keeps 3,121 AO32 cells,
which now choose between a new line and the next queue entry.

Behind the gates the two surviving control mutants of the sign-off run
change the reset of the scoreboard's use counts. A use count is only
compared with copies of itself taken at allocation, so its start value
never reaches the ports, and the locked testbench cannot catch them. They
are listed in section 7.

3 Inverters on flip-flop outputs
================================

ASAP7's scan flip-flop has only an inverted output. Synthesis keeps every
register at the polarity of the RTL, so that sign-off's rtl check and the
equivalence proof can pair it with its source, and the register's readers
take its value either through an inverter on QN or from a cell whose
function absorbs the inversion. The flow's cell set bars the
fractional-drive cells (names with ``xp`` and ``x1p``), which hold most of
ASAP7's inverting AND-OR forms (AOI31, AOI32, AOI33, OAI31, OAI211, OAI221,
the four-input NAND and NOR). With the AND-OR cells and the two- and
three-input inverting cells that remain, the netlist of route_seventh keeps
10,488 inverters on flip-flop outputs, against 12,283 in release 1.0.

Two settings that let synthesis absorb more of them were tried on the
clock-gated RTL with the layout flow of route_seventh: the fractional-drive
cells without the weakest (``xp33``, ``xp25`` and ``xp2``), and a wire
price of 0.5 in synthesis, which charges a signal that is read in both
phases. The following table compares them with the stock cell set. The
layout columns count placed cells.

=================================  ===========  ===========  ===========  ==========  ==========  ==========
Synthesis                          Cells        Output       Cell area    After the   After       Final
                                                inverters    (um2)        tree        global
                                                                                      route
=================================  ===========  ===========  ===========  ==========  ==========  ==========
Stock cell set (kept)              68,710       10,488       23,190.5     78,072      81,001      81,690
Fractional-drive cells             68,294       5,782        22,370.6     79,112      82,069      not routed
Wire price 0.5                     67,766       7,486        23,367.4     78,819      82,008      83,544
=================================  ===========  ===========  ===========  ==========  ==========  ==========

Both absorbed 3,000 to 4,700 inverters, but the inverters they removed sat
on short register-to-register paths whose hold slack they had given: the
list memory's queue moves from one entry gate to the next, the formatter's
move from its second line register to the head, and the copies from one
register to another. Hold repair put back more buffers than the netlist
had saved, and both settings end above the 82,000 placed cells of the
target before the ECO, so release 1.1 keeps the stock cell set. On the
release 1.0 RTL the fractional-drive cells had left 5,446 inverters and all
of them 4,990.

The inverters that remain are listed in the following table by the pins
that they drive, from the synthesized netlist of route_seventh.

==============================================  ==========
Readers                                         Inverters
==============================================  ==========
SRAM write data and address pins                1,088
Output ports                                    707
Data pins of other registers, alone or not      2,028
Logic cells only                                6,665
Total                                           10,488
==============================================  ==========

The SRAM pins and the output ports need the register's value itself, and
an output register now drives its port through this inverter, since the
output ports get no buffer (section 5). A register that copies another
holds the same polarity, so its data pin needs the true value too. The
logic cells that read an inverter are AND-OR cells with no inverting form
in the cell set.

4 ECO slew margin
=================

The ECO of release 1.0 repaired slew with a 45% margin, because sign-off
read a scan-enable net at 339 ps where the router's timing read 192 ps.
The router's timer gives a cell whose input is held by case analysis a
zero output transition, so under the function mode's case on ``scan_en``
it saw only the wire's slew on the whole enable tree, while sign-off keeps
each cell's own transition (Oxbow-PLB ECO Slew Margin). The ECO now
repairs and reports slew and capacitance with the enable free, at 15% and
10%, the margins that the measured gaps of the two extractions and of the
reroute leave. On release 1.0's routed layout this changed 239 cells
instead of 1,299 and added 2 slew buffers instead of 282, and it removed
the 46 hold violations that the wide pass had made, so sign-off hold at FF
rose from +1.0 to +7.1 ps.

The ECO also buffers long clock leaves. The first whole run on the new
layout, signoff_seventh, failed the clock slew limit at one register
(94.5 ps at TT, limit 60 ps), whose leaf buffer legalization had left
76 um away. A leaf net with a register clock pin over 55 ps at SS now gets
a buffer beside its registers over 45 ps.

5 Layout for the cell count
===========================

The clock-gated netlist placed 75,209 cells in the layout flow of release
1.0 and held 80,214 after the tree, with 4,053 hold buffers added at the
tree and 2,235 more after global routing, which left too little room
under the 82,000 of the target. Three changes of the layout flow were
made, and five others were tried and dropped. Each was judged at the tree
and at global routing, and the last ones through the ECO. The following
table gives the placed cells of the trials.

==========================================================  ==========  ==========  ==========
Trial                                                       After the   After       Final
                                                            tree        global
                                                                        route
==========================================================  ==========  ==========  ==========
Flow of release 1.0                                         80,214
Input ports buffered only, scan-enable leaves of 44 pins    80,361      82,549
on BUFx8
The above, and none of the placer's own buffering kept      78,072      81,001      81,690
(route_seventh)
==========================================================  ==========  ==========  ==========

The placer buffers and sizes for timing while it spreads the cells, and
the flow kept its buffers (about 4,000), which the resize step after it would have
built again at the final places. With ``GPL_KEEP_OVERFLOW = 0`` the resize
step buffers the high-fanout nets once, and the layout after the tree
holds 2,289 fewer cells with setup still met (+30.5 ps at SS after global
routing). Output ports get no buffer, because the inverter on the output
register's QN drives the port and repair sizes it for the port's load. The
scan-enable tree was rebuilt with 44 pins to a BUFx8 leaf in place of 24
to a BUFx4, which took it from 1,624 to 1,074 buffers.

The trials that were dropped each gave more cells. The HB delay cells in
the hold repair after global routing gave 2,759 HB1 cells where plain
buffers needed 2,066, and a hold margin of 2 ps in place of 5 ps at the
tree changed nothing there (3,742 against 3,730 hold buffers). On the
netlist with the use counts on the free clock (82,061 placed cells in the
end), a skew limit of 20 ps gave 83,471, HB1 delay cells as input port
buffers 82,836 and the LVT BUFx2 as input port buffers 82,142. The clock
tree option for useful skew changed nothing.

6 Outline
=========

The outline script sized the core from the synthesized cell area at 52%
starting utilization, which gave the die of release 1.0 from the netlist of
the RTL freeze. With the clock-gated netlist it gave a smaller core, and
route_eighth, whose sign-off run signoff_eighth passed, had a die of
257.418 x 183.870 um. The requirements fix the outline at RTL freeze, and
the sign-off limit on the die area (at most 49,440 um2) does not catch a
smaller die, so route_eighth was not taken. The flow now gives the script
the core of the freeze (257.040 x 183.600 um in a die of 263.088 x
187.920 um), and the netlist only sets its utilization, 49.70% for the
clock-gated netlist. The project's outline check and the CI floorplan check
require that core and a starting utilization of at most the 52% of the
freeze. The outline check fails on route_eighth's floorplan:

.. code-block:: text

   outline: core 251.370 x 179.550 um against 257.040 x 183.600 um fixed at RTL freeze
   outline: FAIL core 251.370 x 179.550 um is not the core fixed at RTL freeze (257.040 x 183.600 um)

route_ninth is the layout of the same netlist and flow in the frozen
outline.

7 Results
=========

signoff_ninth, ``make signoff SIGNOFF_ARGS=--record`` at commit 2f7fc58 on
route_ninth, gave SIGNOFF PASS with 29 checks passed, and the project's own
checks passed 11 of 11. Its figures are given in the following table
beside those of release 1.0 (release_1_0).

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==================
Power at TT, sustained workload     93.9 mW             84.0 mW
Macros (estimate)                   59.95 mW            59.96 mW
Sequential cells                    18.12 mW            11.17 mW
Clock network                       9.33 mW             7.29 mW
Combinational cells                 6.47 mW             5.55 mW
Synthesized cells                   79,085              68,710
Placed cells                        93,156              81,764
Planned size                        89,550              78,684
Registers behind a clock gate       11,133              20,245
Cell area                           15,654.3 um2        14,581.9 um2
Setup, worst (func, SS)             +52.8 ps            +67.7 ps
Hold, worst (FF)                    +1.0 ps             +4.7 ps
``clk_core`` insertion at SS        258.8 ps            299.2 ps
``clk_core`` skew at SS             28.5 ps             65.8 ps
Clock-pin slew at TT                45.6 ps             40.1 ps
Port register skew                  13.7 ps             18.4 ps
Static drop VSS, VDD                1.83%, 1.64%        1.76%, 1.50%
SLVT share                          4.44%               3.94%
Wire length                         920,430 um          927,574 um
==================================  ==================  ==================

The clock-gating checks are timed with the other setup and hold checks, at
the same OCV and uncertainty. The latest gate enable at SS is not the worst
setup path, which lies in the leaf unit at +67.7 ps, so every gate enable
meets its check with at least that slack, and at TT and FF the worst setup
paths are gate enables (+226.0 ps at TT, into the inbound FIFO gates from
``lst_rready``). The clock tree, the scan chains, the shift simulation and
the port register rule pass in the project's own checks, with the insertion
delay at 299.2 ps at SS, macros included, against at most 350 ps.

Both targets of release 1.1 are met as sign-off goals: power 83.97 mW
against at most 87.0 mW, and 81,764 placed cells against at most 82,000.
The logic now draws 24.0 mW against 33.9 mW. The register table of the
new layout (make register-power on signoff_ninth) is given below.

.. include:: register_power_signoff_ninth.inc

The power of the list memory's registers fell from 9.06 to 5.88 mW with
their clock share, and that of the inbound unit's from 6.98 to 2.40 mW.
The list memory's queue entries 0 to 2 now load on 50 to 60% of the cycles
each, since every pop moves them, so the list memory keeps the largest
share.

8 Not run, and known weaknesses
===============================

- The clock skew at SS rose from 28.5 to 65.8 ps and the insertion delay
  from 258.8 to 299.2 ps, because the tree now holds 210 gated branches.
  Both stay within what the checks allow (insertion at most 350 ps), and
  setup and hold pass, but hold at FF is +4.7 ps, at an SRAM write-data
  pin fed from a gated queue entry.
- The two control mutants in the scoreboard's use-count reset survive
  (section 2).
- 10,488 inverters stay on flip-flop outputs (section 3).
- Placed cells are 236 under the target. The count moved by about 500
  between layouts of equal intent in the trials, so a later change of the
  layout flow may pass it.
- The comparison of the stand-alone hand-off SDC with flat timing (``make
  views-compare``) was not run on route_ninth.
- The load rates of section 1 and of the table above take the inputs of
  each AO32 as independent, so those of ungated groups are estimates.
