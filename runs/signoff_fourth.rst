===============================
Oxbow-PLB Fourth Sign-off Run
===============================

1 Layout
========

route_fourth was built by ``make signoff`` at commit 3cab317 with the three
fixes of Oxbow-PLB Third Sign-off Run: M7 straps of 0.544 um at a 4.736 um
pitch, a buffer at each ``scan_out`` port after the second stitch, and a slew
repair after the ECO's hold repair. Its whole run of the sign-off command is
signoff_fourth.

2 Result
========

The run passed 28 checks and failed one:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst load_slew12743/A 0.3392 ns (at most 0.32)
   PASS  drc         3 of 3 items passed
   PASS  ir          2 of 2 items passed
   SIGNOFF FAIL oxbow_plb (not signed off): 28 passed; failed: electrical; open: record

The pin is the input of a buffer that the repair of the placement stage
inserted. The ECO's slew repair, which works on the same extraction rules,
found it just under the limit, while sign-off read it 6% over. The repair
after the ECO's hold repair now keeps a 15% slew margin and a 10%
capacitance margin (commit d7b59a3). The project's own checks passed on
route_fourth (11 of 11), the port register check on the final DEF included,
so its pending row was removed.

3 Figures
=========

The main figures of signoff_fourth are given in the following table.

==================================  ===============================
Figure                              Value
==================================  ===============================
Setup, func SS                      +52.0 ps
Hold, func and shift FF             +7.1 ps
``clk_core`` skew, clock slew       28.2 ps, 44.2 ps
Static drop                         VSS 1.83% (12.8 mV), VDD 1.65% (11.5 mV)
Power, sustained workload (TT)      93.8 mW (60.0 mW in macros)
Placed cells                        92,869 (planned 89,550)
DRC and router markers              0 and 0
==================================  ===============================

The drop and power rest on the fixed macro power and the typical-only SRAM
views, so they are estimates.
