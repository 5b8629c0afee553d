=============================================
Oxbow-PLB Synthesis of the Port Register Fix
=============================================

1 Run
=====

The port register check failed on the synthesized netlist of commit
694660d with 50 of 745 inputs on logic ahead of their first flip-flop.
``ring_in_valid`` and ``ring_in_data`` fed the ring node's take and
forward logic, and ``lst_arvalid`` fed the AND with ``lst_arready`` that
loaded the AR register and counted the AR queue.

.. code-block:: text

   port_registers: FAIL input lst_arvalid reaches _090550_ (AND2x2_ASAP7_75t_L/B), whose output drives 66 loads ...
   port_registers: FAIL input ring_in_data[0] reaches _101558_ (AO32x1_ASAP7_75t_L/B1), which does not hold u_ring_node.ring_out_data[0]$_DFF_P_ ...

The ring node now registers every flit as it arrives and judges it one
cycle later (commit a276354). The inbound registers ``lst_arvalid`` and
the AR payload whenever ``lst_arready`` is high and forms the handshake
one edge later (commit 08eb97f). Both registers have no reset, because
the check rejects an AND with the reset as well. ``make synth`` was run
on commit 7c23a31, which also writes the layout estimate by module.

2 Results
=========

The figures before and after the change are given in the table below.
Both netlists come from the same script, and a second run of the
unchanged sources reproduced the figures before the change exactly.

===============================  ==============  ==============
Figure                           694660d         7c23a31
===============================  ==============  ==============
Inputs failing the port check    50 of 745       0 of 745
Standard cells                   79,083          79,075
Registers                        23,979          24,030
Standard-cell area               12,531.6 um2    12,567.4 um2
SLVT cells                       1,367 (1.73%)   2,319 (2.93%)
Worst slack, layout estimate     +15 ps          +20 ps
Worst slack, ideal clocks        -23.1 ps        -76.6 ps
Total negative slack, ideal      -65.2 ps        -2,979.4 ps
===============================  ==============  ==============

The register count grows by 51: the 49 ring input registers, the
registered ring reset beside them and one more register in the AR stage.

Under the layout estimate the worst path runs from the list memory's
queue valid bit to the scoreboard's slot-changed flag (+20.0 ps). No path
through the changed logic is among the latest four, and the output path
from the AR ready register to ``lst_arready`` has +47.9 ps.

The ideal-clock figures are worse, but their worst paths do not pass
through the changed logic. They start at ``u_inbound.rd_group`` and
``u_inbound.queue_nonempty``, whose RTL is unchanged, and run through
nets that synthesis left to layout unbuffered (one inverter drives 215
pins). These figures move by tens of ps with any change to the sources:
the inbound change alone gave -9.1 ps (+41 ps estimated) and the ring
change alone -23.5 ps (+12 ps estimated).

3 Checks on the netlist
=======================

``make check-port-registers`` passes: 578 inputs reach only flip-flop D
pins, 159 reach a load-enable mux, and 8 unused address and ID bits reach
no cell. ``ring_node_id`` goes straight to its register. ``make
equiv-synth`` proved the netlist equal to the RTL after a reset (exit 0).

4 Not checked
=============

No layout was built from this netlist, so placement, routing and hold
are not known, and the port check of the final DEF still fails on the
older layout. The ideal-clock paths above are left to the layout's
buffering and repair.
