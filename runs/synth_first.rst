=======================================
Oxbow-PLB First Synthesis of the Design
=======================================

1 Run
=====

The first synthesis of the full design read every unit at commit 767068a
with ``WALK_CONTEXTS`` at its default of 16. It was run by ``make synth``
against the function-mode constraints at 1,142.8 ps, with the slow-corner
(SS) libraries of the seven-layer platform copy. LVT was the main flavour
and SLVT was offered for late paths. Registers were kept by name and
polarity, flops were limited to those with a scan twin, and the 197
instantiated clock gates were kept.

2 Results
=========

The figures of the netlist are given in the table below. Standard-cell
figures leave out the ten macros.

===============================  ============
Figure                           Value
===============================  ============
Standard cells                   84,248
Registers (DFFHQN)               28,715
Clock gates (ICG)                197
Inverters                        13,957
Buffers                          293
Macros                           10
Standard-cell area               14,276.7 um2
Macro area                       11,695.5 um2
LVT cells                        81,965 (97.3%)
SLVT cells                       2,283 (2.7%)
RVT cells                        0
Worst slack, layout estimate     +32 ps
Worst slack, ideal clocks        -71.3 ps
Total negative slack, ideal      -3,258.0 ps
CPU time                         34 s
===============================  ============

The layout estimate counts wires, the clock tree and port buffers, and
is the figure that synthesis builds for. The ideal-clock timing uses
fan-out wire loads before any repair. Its worst paths run from the walk
length of a new command to the last-beat field of all 16 contexts, and
from the AR queue count of the inbound slave to the queue entries.

.. code-block:: text

   Endpoint u_walker.last_beat[15][5]$_DFF_P_/D   Startpoint u_walker.start_length[2]   -71.3 slack (violated)
   Endpoint u_inbound.queue[3][0]$_DFFE_PP_/D     Startpoint u_inbound.queue_count[3]   -52.0 slack (violated)

3 Registers by unit
===================

Logic cells lose their unit in the flat netlist, so only registers can be
counted by unit. The counts are listed in the following table.

====================  =========
Unit                  Registers
====================  =========
u_formatter           8,355
u_leaf                4,745
u_walker              4,721
u_inbound             4,671
u_list_mem            2,598
u_intake              2,090
u_scoreboard          754
u_walk_cache          350
u_regs                306
u_ring_node           117
Reset synchronizers   8
====================  =========

4 Findings
==========

The netlist holds 84,248 standard cells, 1.76 times the planned size of
about 48,000 placed instances, before the clock tree, hold buffers and
scan repair are added. The locked limit of 96,000 cells leaves about
11,700 cells for those, against an estimate of 12,000. The count at first
placement decides ``WALK_CONTEXTS``, and the registers of the formatter,
leaf stage and walker scale with it.

Every flop with a scan twin has only a QN output, so a register that is
kept in the polarity of the source needs an inverter on its output. This
accounts for most of the 13,957 inverters (619 um2).

The SLVT share of 2.7% lies well below the limit of 25%.

5 Checks on the netlist
=======================

The sign-off command's early run on the netlist passed its constraint
checks in both modes and at all three corners: 21 items of ``sdc``, 19 of
``constrained`` (no unconstrained endpoint and no port without a delay)
and ``exceptions`` (12 exceptions, each with a reason and each matching
paths, none a blanket). Its crossing check, run on an unplaced DEF of the
same netlist, found 2 synchronized toggles, 57 qualified word bits and 4
reset synchronizers, and no crossing without an entry in either mode. The scan
chains were not yet stitched, so chain ends are not covered by that run.

``make equiv-synth`` proved the netlist equal to the RTL after a reset,
with ``scan_en`` held at 0 and ``scan_out`` removed from both designs, in
29 s of wall time (exit 0).

An earlier job failed (exit 1, a difference at ``ring_out_data[0]``)
because its reference had been built from a later version of
``plb_regs`` than the netlist. Synthesis now reads a copy of ``rtl/`` in
its build folder, and the reference is built from that copy.

6 Not checked
=============

Hold, clock-tree insertion and timing after placement are not known at
this stage. The figures on paths into and out of the macros rest on their
typical-only views and are estimates.
