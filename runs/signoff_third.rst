==============================
Oxbow-PLB Third Sign-off Run
==============================

1 Layout
========

route_third is the first layout that carries every change since the second
sign-off run (signoff_second):

- the grid and bump offset of Oxbow-PLB Grid and Bump Trials, with M7 straps
  of 0.672 um,
- the scan chains stitched again by clock leaf after the tree (Oxbow-PLB Scan
  Chains by Clock Leaf),
- the RTL after its second and third changes since the freeze, which put
  every input straight on its register (Oxbow-PLB Specification, section 13).

It was built by ``make signoff`` at commit 080b53f, whose whole run of the
sign-off command is signoff_third.

2 Result
========

The run passed 26 checks and failed three:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 20 pins over; worst hold14867/Y 0.3748 ns (at most 0.32)
                     port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[16], scan_out[1]
   FAIL  drc         rule/M7.W.2: 103 of 'Max. horizontal width of M7 : 640nm' at (128.34, 93.97) ...
   FAIL  ir          pending/drop/VSS: nothing fails under the pending row oxbow_plb:ir:drop/VSS
   SIGNOFF FAIL oxbow_plb (not signed off): 26 passed; failed: ir, drc, electrical; open: record

The static drop passed on both rails, 1.85% on VSS (12.9 mV, at the
walk-cache tag macro) and 1.60% on VDD, so the ir check failed only on its
pending row, which was removed. The other two misses and their causes are
given in the following table.

=======================  ==========================================================  =============================================
Miss                     Cause                                                       Fix (commit f4119b2)
=======================  ==========================================================  =============================================
M7.W.2, 103 markers      The deck allows M7 wires of at most 0.640 um. The straps    M7 straps of 0.544 um at a 4.736 um pitch,
                         were widened to 0.672 um, which the grid generator          29.4% of the tracks. The estimated drop at
                         accepts as a legal width.                                   placement is 12.5 mV on VSS, 9.6 mV on VDD
Slew at SS, 20 pins      The ECO's hold repair put delay cells on long nets.         ``repair_design`` after the ECO's hold repair
scan_out[1], [16]        The second stitch tied each scan_out port to its last       A buffer of its own at each scan_out port
                         stage's output net, which also drives logic, where the
                         flow had given every port a buffer before the tree.
=======================  ==========================================================  =============================================

The deck ran on 103 of the 513 windows of the die, which it draws at random,
so the markers found are a sample. Every M7 strap had the same width, so
every strap broke the rule.

3 Figures
=========

The main figures of signoff_third are given in the following table.

==================================  ===============================
Figure                              Value
==================================  ===============================
Setup, func SS                      +90.5 ps
Hold, func and shift FF             +6.6 ps
``clk_core`` skew, clock slew       35.6 ps, 45.3 ps
Power, sustained workload (TT)      93.8 mW (60.0 mW in macros)
Static drop                         VSS 1.85%, VDD 1.60%
Placed cells                        91,663
Bench                               968 leaf, 969 read, 517 SGL beats per 1,000 cycles, first data 5
Mutants                             29 of 30, 20 of 20
Router markers                      0
==================================  ===============================

The power includes the macro power of the limits and rests on the
typical-only SRAM views, so it is an estimate, as is the drop.

4 Not checked
=============

The project's own checks ran after this run on a layout that was already
being rebuilt with the fixes above, so their results are not counted for
route_third.
