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
