================================
Oxbow-PLB Grid and Bump Trials
================================

1 Starting point
================

The second whole sign-off run (signoff_second) failed the static drop on
VSS, and VDD passed with little margin. The same layout was built again at
commit 69970d7 and its drop read with ``signoff run --only power,ir``
(run ir_base), which gave the same figures:

.. code-block:: text

   PASS  power  4 of 4 items passed, 616 s
   VDD  Worstcase IR drop: 1.68e-02 V   Percentage drop : 2.40 %
   VSS  Worstcase IR drop: 2.34e-02 V   Percentage drop : 3.34 %

``flow/drop_map.py`` turns the voltage file of a rail into a map of the
worst drop in each 10 um square. The excerpt below covers the south-west
corner of the VSS map (mV, north up, x from 0 to 60 um). The walk-cache
stack fills x 3 to 20 um and y 2 to 50 um, and its tag macro in the corner
is the worst instance at 23.4 mV. The list row starts at x = 60 um.

.. code-block:: text

       y   0-10 10-20 20-30 30-40 40-50 50-60
      40     0     0    12    11    10    11
      30     0    16    14    12    10    10
      20    18    18    16    12    10     8
      10     0    23    15    12     8     7
       0     0     0    15    12     7    10

The tag macro draws 4.0 mW (2.5 mW of its Liberty power at the workload
and the 1.5 mW of the limits), about 5.7 mA on each rail, into its own M4
rails. With the bump offset of that layout, (5.0, 10.5) um, a VDD bump lies
over the macro and the nearest VSS bumps lie 44 um east and 48 um north,
with none to the south or west.

2 Where the drop accrues
========================

``make ir-estimate`` (flow/ir_estimate.tcl) runs the same static analysis
on any saved stage, with the instance power of a sign-off power run and the
platform's resistances (sheet resistance at each layer's minimum width,
via resistance per cut). On the routed layout of ir_base it gave exactly the
sign-off figures, 23.4 mV on VSS and 16.8 mV on VDD. The estimate was then
repeated with one layer or via at a time made near-ideal, which shows how
much of the drop at the tag macro that layer carries. The results are given
in the following table.

================================  ============  ================================
Layer made ideal                  VSS worst     Note
================================  ============  ================================
none                              23.4 mV       tag macro
V3, V4, V5 or V6 alone            22.6-23.3 mV  vias add under 1 mV
M1, M2 and V1 to V3               14.0 mV       followpin rails as a plane
M4 and V3, V4                     15.6 mV       the macro's own rails
M5                                9.4 mV        worst moves to a clock buffer
M6                                9.1 mV        worst moves to the register band
M7                                9.5 mV        worst moves to the register band
================================  ============  ================================

The drop is not local to a via or to the macro's rails. It accrues on the
way from the corner to the distant VSS bumps, shared among the M5 straps
(3.9 ohm/um at 0.12 um, the only vertical path under the VDD footprint,
where the VSS M7 straps are cut), the M6 straps that carry it east and the
M7 straps that carry it north. Any one of them made ideal removes about
60% of it.

3 Trials
========

Each trial changed the grid or the bump offset in a copy of the flow of
commit 694660d, which also stitches the scan chains by clock leaf after the
tree, and ran it on the netlist of ir_base to detailed placement, and the drop was estimated on that stage
with the power of ir_base. The last two were also taken to the final stage.
The results are listed in the following table, in mV.

============  =========================================================  ====  ====
Trial         Change                                                     VSS   VDD
============  =========================================================  ====  ====
ir_ref        none                                                       22.7  14.1
ir_cap        M6 0.416 um at 3.712 um, M7 0.672 um (29.4%, 28.0% share)  19.0  12.1
ir_m5         M5 0.312 um                                                20.0  11.7
ir_both       ir_cap and ir_m5                                           16.8  10.0
ir_m5w        ir_cap, M5 0.504 um                                        16.1  8.9
ir_kp         ir_both, offset from each walk-cache macro                 14.1  11.5
ir_kp12       ir_kp with M5 at 0.12 um                                   16.4  13.9
ir_kp5        ir_kp with M5 at 0.504 um                                  13.2  10.1
ir_up         ir_both, walk-cache stack raised 10.8 um                   13.3  11.1
ir_kpup       ir_up, offset from each walk-cache macro                   12.1  11.7
ir_kp final   routed, 0 router markers, setup +53.1 ps, hold +2.0 ps     14.6  12.0
ir_kp5 final  routed, 0 router markers, setup +43.7 ps, hold +3.1 ps     13.6  10.5
============  =========================================================  ====  ====

M6 and M7 were widened to the widest legal widths that keep the straps
under the 30% share (the kit allows 0.160, 0.288, 0.416 and 0.544 um on
M6), which gave 16% on both rails. The bump offset search had weighed the
walk-cache stack by its centre, 35 um from a bump of each rail, and so
accepted the corner macro 44 to 48 um from VSS. With each macro as a key
point of its own the search chose (8.0, 3.5) um, which put a VSS bump 15 um
from the entry macro and brought the tag macro's VSS bump to 41.5 um.
Raising the stack gained a little more, but moves the macros off the core
edges that the floorplan keeps, so it was not taken.

4 Result
========

The grid of ir_kp5 was taken into the flow (commit 7415265): M5 straps of
0.504 um, M6 of 0.416 um at a 3.712 um pitch, M7 of 0.672 um, and the bump
offset chosen from the list row's ends and each walk-cache macro. The whole
run signoff_third gave 1.85% on VSS (12.9 mV, at the tag macro) and 1.60% on
VDD, but its DRC deck allows M7 wires of at most 0.640 um, which the grid
generator does not know. The M7 straps were therefore set back to 0.544 um
and their pitch closed from 5.632 to 4.736 um (commit f4119b2), which keeps
nearly the same M7 conductance per micron (0.115 against 0.119) at 29.4% of
the tracks. Estimated at placement with the power of signoff_third, the drop
of that grid is 12.5 mV on VSS and 9.6 mV on VDD. Its sign-off figures are
in the record of the next whole run.

5 Not checked
=============

The trial estimates use the instance power of ir_base, so cells added or
renamed since draw nothing in them. Only ir_kp and ir_kp5 were routed, and
neither went through sign-off. The wider M5 straps take about 21% of the M5
tracks, against 7% before; the router left no marker on either routed
trial, but the congestion cost was not measured beyond the total wire
length (1,161.9 mm against 1,143.1 mm for ir_kp).
