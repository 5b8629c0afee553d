==============================
Oxbow-PLB Fifth Sign-off Run
==============================

1 Run
=====

signoff_fifth was started by ``make signoff SIGNOFF_ARGS=--record`` at
commit 0d6e08d, on route_fifth, whose ECO repaired slew with a 15% margin
after its hold repair. It was stopped after 23 of its checks had reported,
before the timing audits (sdc, clocks, constrained, exceptions), goals and
record, because one of them had already failed:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst load_slew12743/A 0.3392 ns (at most 0.32)
   PASS  drc         3 of 3 items passed
   PASS  ir          2 of 2 items passed

Its figures were not recorded, and runs/signoff.csv was not written.

2 Diagnosis and fix
===================

The pin is the input of a repair buffer on the scan-enable tree. Its net is
driven by a BUFx2 that the setup repair of the flow inserted, and it spans
about 150 um of wire (33 fF). The router's own timing, on the same
extraction rules, reads 192 ps there, so neither the flow's repair nor the
ECO's slew pass with a 15% margin touched it, while sign-off reads 339 ps.
The cause of the difference was not found. The ECO now repairs slew with a
45% margin before its hold repair and with 15% after it (commit 421b403).
On a trial of that ECO the net reads 149 ps in the router's timing, and the
ECO's own figures are +44.4 ps of setup at SS and +1.1 ps of hold at FF,
against +8.3 ps of hold before. The change resized 766 cells and added 202
hold buffers.
