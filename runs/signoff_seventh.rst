================================
Oxbow-PLB Seventh Sign-off Run
================================

1 Run
=====

signoff_seventh was made by ``make signoff SIGNOFF_ARGS=--record`` at
commit 217815c, on route_seventh, the first layout of the clock-gated
netlist. It failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1597 s
           fail slew/func/TT: 94.539 ps (at most 60), u_list_mem.rd_data[274]$_DFFE_PP_/CLK; 1 of 24030 pins over
           fail slew/shift/TT: 94.539 ps (at most 60), u_list_mem.rd_data[274]$_DFFE_PP_/CLK; 1 of 24030 pins over
   SIGNOFF FAIL oxbow_plb (not signed off): 28 passed; failed: clocks

Every other check passed, and so did the project's own checks, 11 of 11.
Power on the sustained workload was 84.1 mW at TT, setup slack +49.2 ps
and hold slack +5.7 ps, and 81,690 cells were placed. The record check
wrote its figures, which were not kept, since the layout failed.

2 Diagnosis and fix
===================

The register is the only sink of its leaf net, clknet_leaf_234_clk_core.
The tree builder's BUFx16f leaf buffer stood at (48.4, 8.9) um and the
register at (124.7, 8.9) um, 76 um away on the same row, after the tree's
legalization. About 120 leaf nets of this layout have a sink more than
40 um from their buffer, many of them single registers of the list
memory's read data near the bottom edge, but only this one passed the
limit. Moving such buffers to their sinks after the tree was tried: the
detailed placement put them back, since the rows beside the sinks were
full, and the ECO then left a hold miss at an SRAM data pin. The ECO now
buffers each leaf net that has a register clock pin over 55 ps at SS, at
its registers over 45 ps (route_eighth).
