=====================================
Oxbow-PLB Run skew_first
=====================================

1 Cause
=======

In release 2.0 (run grade_fifth) the ``clk_core`` skew at SS was 52.3 ps
against the aim of 40 ps, while the registers alone lay within 26.3 ps.
The figure was set by the clock pin of ``u_list_mem.u_sram_g1_l2``. After
the tree stage its buffer stood on the only tree net within 60 um that
came near the aim, in its smallest size, and still clocked the macro
39.6 ps ahead of the registers' mean, where the aim is 12 ps ahead:

.. code-block:: text

   post_cts: clk_core registers 256.1 to 280.3 ps late at the slow corner, mean 264.8, macro aim 252.8
   post_cts: u_list_mem.u_sram_g1_l2.u_macro/clk on BUFx4_ASAP7_75t_SL from clknet_leaf_21_clk_core, 225.2 ps late, -39.6 ps off the mean

2 Change
========

The macro balance of the tree stage now delays a macro branch that no
tree net can clock late enough. While a macro's late arrival at SS stays
more than 6 ps (``MACRO_CLOCK_TOLERANCE``) ahead of the aim, a buffer of
the tree's own sizes is put in series between the macro's buffer and its
clock pin, up to two, and every stage of the branch is sized again. The
macros are found by a query of the arrivals, never by name. In this run
only ``u_sram_g1_l2`` needed one:

.. code-block:: text

   post_cts: u_list_mem.u_sram_g1_l2.u_macro/clk delayed by clkbuf_macro_delay_126206, 248.0 ps late
   post_cts: u_list_mem.u_sram_g1_l2.u_macro/clk on BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL from clknet_leaf_21_clk_core, 248.0 ps late, -16.8 ps off the mean

The run started from the RTL and netlist of release 2.0 and ran through
the ECO stage with four threads (eight in routing and the ECO), in the
floorplan, pins and spare plan of release 2.0. Sign-off's slack and
electrical checks were then run on its layout alone
(``signoff run ... -D results=... --only slack,electrical``), and the
project's clock-tree, channel and placed-cell checks on the same files.

3 Results
=========

The figures are given in the following table beside those of grade_fifth,
the layout of release 2.0. Skew and insertion are those of the project's
clock-tree check over every ``clk_core`` register and SRAM clock pin,
whose SRAM pins rest on a typical-only view.

=================================== ============ ============
Figure                              grade_fifth  skew_first
=================================== ============ ============
Setup at global routing, SS         +24.6 ps     +31.6 ps
Global-route overflow (edges)       58           75
Setup after the ECO, SS (sign-off)  +39.9 ps     +43.1 ps
Hold after the ECO, FF (sign-off)   +7.0 ps      +6.0 ps
Skew at SS                          52.3 ps      35.2 ps
Skew at FF                          37.5 ps      28.5 ps
Latest insertion at SS              279.2 ps     281.2 ps
Earliest sink at SS                 227.0 ps     246.0 ps
Hold buffers (final layout)         5,915        5,775
Functional cells (final layout)     81,402       81,295
Channel check, farthest leaf        31.1 um      31.1 um
=================================== ============ ============

The skew at SS meets the 40 ps aim, with the insertion under 350 ps and
hold above +5 ps. The latest sink is now ``u_sram_g0_l2``, an SRAM pin
6.8 ps after the mean, and the earliest is a register. Sign-off's slack
check passed 36 of 36 items and its electrical check 13 of 13.

4 Not run
=========

The rest of sign-off, the views and the bench were not run on this
layout. They are run on the release.
