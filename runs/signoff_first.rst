=================================
Oxbow-PLB First Sign-off Runs
=================================

1 Runs
======

Two whole runs of the sign-off command were made on the layout of
Oxbow-PLB First Routed Layout, with ``signoff run signoff/oxbow_plb.toml
--out build/signoff/full``, and one partial run between them. They are
listed in the table below.

================  ==========  ========================================  ===============
Run               Layout      Command                                   Verdict
================  ==========  ========================================  ===============
signoff_first     e3c6c96     whole run                                 FAIL, 7 checks
signoff_slack     2fb9545     ``--only slack,electrical,clocks``        PARTIAL, 3 pass
signoff_second    2fb9545     whole run                                 FAIL, 2 checks
================  ==========  ========================================  ===============

2 First run
===========

The first run failed rtl, structure, crossings, ir, slack, clocks and
record. The configuration's allow and crossing lists were completed before
the second run, and rtl passed there on the same RTL. Two of the misses
came from the layout:

.. code-block:: text

   FAIL  slack  hold/func/FF: -0.000501 ns (at least 0), u_walk_cache.write_tag[1]$_DFFE_PP_/QN
                to u_walk_cache.u_sram_tag.u_macro/wd_in[1]; 2 of 49305 endpoints miss
   FAIL  clocks slew/func/TT: 84.019 ps (at most 60), u_list_mem.queue_data[1][0][472]$_DFFE_PP_/CLK;
                139 of 23979 pins over

The 139 pins sat on seven leaves, and each of them also clocked a macro.
The flow had hung every macro clock pin on the nearest leaf, and that pin
loads its leaf as much as 40 register clock pins. Each macro now has a
buffer of its own, of the nearest leaf buffer's cell, driven from that
buffer's input net, so the macro is clocked at the same depth as the
registers beside it. The layout was rebuilt (route_second in the run
table) from the netlist of the RTL at da3c06e, which declares some arrays
as packed with the same logic, and the partial run then passed slack,
electrical and clocks.

3 Second run
============

The second run passed 27 checks and failed ir and record:

.. code-block:: text

   FAIL  ir      drop/VSS: 3.3379 % (at most 2.5), 23.4 mV at u_walk_cache.u_sram_tag.u_macro (11.384, 12.576)
   ERROR record  runs/signoff.csv has no row for oxbow_plb: run once with --record, and commit it
   SIGNOFF FAIL oxbow_plb (not signed off): 27 passed; failed: ir, record

Both are listed in signoff/pending. The walk-cache corner lies under a VDD
bump at the bump grid offset of the floorplan, and the nearest VSS feeds
are 43.7 and 48.3 um away. The worst slack of each mode and corner is given
in the table below, in ps.

======  ======  ===========  ======================================================  ==========
Mode    Corner  Check        Path                                                    Slack
======  ======  ===========  ======================================================  ==========
func    SS      setup        ``u_leaf.fwd_valid`` to ``u_leaf.d_code[0]``            +102.1
func    SS      hold         ``u_leaf.run_last`` to ``u_formatter.second[530]/SI``   +13.2
func    FF      setup        ``lst_rready`` to ``u_inbound.fifo_data[3][411]``       +346.0
func    FF      hold         ``u_list_mem.queue_data[0][0][182]`` to macro wd_in     +1.8
shift   SS      setup        ``ring_in_data[42]`` to ``u_ring_node.ring_out_data``   +5,459.6
shift   SS      hold         as func                                                 +13.2
shift   FF      setup        ``ring_in_data[42]`` to ``u_ring_node.ring_out_data``   +5,693.7
shift   FF      hold         as func                                                 +1.8
======  ======  ===========  ======================================================  ==========

The other figures of the second run are given in the table below.

==================================  =========================================
Figure                              Value
==================================  =========================================
``clk_core`` insertion, SS          196.4 to 223.1 ps over 23,852 sinks
Clock skew, port skew               30.6 ps, 16.9 ps
Largest register clock slew, TT     46.2 ps
Static drop, VDD and VSS            2.40% (16.8 mV), 3.34% (23.4 mV)
Power at the workload               93.7 mW
DRC                                 0 judged markers (75,858 in stock rules)
LVS                                 0 opens of 101,463 nets, 0 shorts
Router check                        0 violations, 0 opens, 0 shorts
Placed cells, cell area             99,149, 15,983 um2
Utilization                         59.6%
==================================  =========================================

4 Project checks
=================

``make own-checks`` ran on the final files of route_second and passed 10 of
13 checks. The results are given in the table below.

===============================  ======  ==============================================
Check                            Result  Figure
===============================  ======  ==============================================
Clock tree, macro pins included  PASS
Vt mix, outline, pins, macros    PASS
Strap share, GDS layers          PASS
Scan shift, X propagation        PASS    both netlists for X propagation
Placed cells                     FAIL    99,149 against 40,800 to 55,200
Port registers, netlist          FAIL    287 of 745 inputs reach a gate first
Port registers, layout           FAIL    the same 287 inputs
===============================  ======  ==============================================

The three misses stand in signoff/pending with their causes. None of them
comes from the routing.

5 Not checked
=============

The DRC deck ran on 103 of the die's 513 windows. Power and the drop rest
on the macros' stated power, and every path through a macro on its
typical view, so they are estimates. The pending list was not run again
after it was written. The insertion figures above cover the register
clock pins of the sign-off report. The macro clock pins are covered by the
project's own clock-tree check.
