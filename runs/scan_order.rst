===========================
Oxbow-PLB Scan Order Check
===========================

1 Cause
=======

The flow stitches the 17 chains by location after global placement, stitches them again after the tree, and writes the order of every chain to ``build/flow/scan_chains.json``. The shift simulation of the layout netlist (``make check-scan-shift``) compared only ``scan_out`` with the shifted pattern. It therefore checked each chain's length and inversion, and a chain file whose cells were in the wrong order passed it. A tester's load and unload patterns are built from that order, so a wrong order would go unseen until the tester.

2 Method
========

checks/scan_chains.py now also reads the layout netlist and writes two lists beside the chain lengths: every listed flip-flop with its chain and position, and a generated module that reads each listed flip-flop's ``QN`` by hierarchical reference, in the same order. The list step cannot run when the chain file is missing or unreadable, when it holds other than 17 chains, or when a listed cell is not a scan flip-flop of the netlist, and it fails on a cell listed twice.

The testbench keeps its shift pattern and ``scan_out`` comparison. After them, a rising step and then a falling step of data are shifted into every chain. Chain c takes the rising step c edges after chain 0, and the falling step c edges before it. At each edge the flip-flop listed at the position that a step has just reached must hold the new value, and the one listed at the next position the old value. A flip-flop at another position or in another chain switches at other edges. The two steps, staggered in opposite senses, give its position plus its chain and its position minus its chain, so any listed flip-flop away from its listed place fails. A flip-flop whose position has the other parity holds the inverse of what its listed stage expects, and fails in the first step whatever edge it switches at. Each listed flip-flop is checked four times, 96,120 checks in all.

A first version shifted a maximal-length sequence (x^20 + x^17 + 1) into every chain and compared every flip-flop at 24 edges. It found the same faults, but every flip-flop then toggled on about half of 1,500 edges, and the simulation took 44 s against 4 s. With the steps every flip-flop toggles twice, and the check takes 11 s.

3 Run on release 2.0
====================

The check was run from this branch at commit b753a08 on the layout of release 2.0 (run release_2_0, a clean build of commit 2a6a10e), that is the netlist after the ECO stage, the chain file that its flow wrote, and its platform copy. REL below stands for that build's folder, and every output went to the branch's own build folder.

.. code-block:: sh

   make check-scan-shift THREADS=2 \
     CHECKS_RESULTS=REL/flow/results/asap7/oxbow_plb/eco \
     CHECKS_CHAINS=REL/flow/scan_chains.json CHECKS_PLATFORM=REL/platform/asap7_m7

The check passed. Its log ends in the following lines.

.. code-block:: text

   scan_chains: 17 chains of 177 to 1491 cells, 24030 in all
   scan_shift: 17 chains, longest 1491, 0 mismatches
   scan_shift: order of 24030 listed flip-flops, 96120 checks, 0 off their position
   scan_shift: PASS

Every one of the 24,030 flip-flops in the chain file is in the netlist as a scan flip-flop. A separate count of the netlist gives 24,097 scan flip-flops, and the 67 that no chain lists are the spare flip-flops.

4 Bad chain files
=================

``make check-scan-shift-bad`` runs the check on copies of the same chain file (Oxbow-PLB Project Checks on Bad Inputs, section 7). With positions 200 and 1200 of chain 3 swapped, the lengths still pass and the order fails on exactly the two cells.

.. code-block:: text

   scan_shift: 17 chains, longest 1491, 0 mismatches
   scan_shift: chain 3 position 200 u_inbound.fifo_data[922]$_DFF_P_ after 3282 edges: QN 1, expected 0
   scan_shift: chain 3 position 1200 u_inbound.cand[23]$_DFF_P_ after 4281 edges: QN 0, expected 1
   scan_shift: chain 3 order: 2 of 1491 flip-flops off their listed position
   scan_shift: order of 24030 listed flip-flops, 96120 checks, 2 off their position
   scan_shift: FAIL

Three more copies were run by hand with the same make variables. The results before and after the change are given in the following table. The testbench before the change was run on the same netlist and the swapped copy.

====================================================== ================== ==========================================
Chain file                                             Before (lengths)   After (lengths and order)
====================================================== ================== ==========================================
Release 2.0's, unchanged                               PASS               PASS, 0 off their position
Chain 3, positions 200 and 1200 swapped                PASS               FAIL, 2 off (chain 3)
Chain 16, positions 10 and 11 swapped                  not run            FAIL, 2 off (chain 16)
Position 500 of chain 3 swapped with that of chain 4   not run            FAIL, 1 off in each chain
Last cell of chain 3 moved to the end of chain 4       not run            FAIL, 3,111 ``scan_out`` mismatches and 1 off
First cell of chain 0 renamed                          not run            cannot run, not in the netlist
Chain 16 left out, or a chain 17 added                 not run            cannot run, 16 or 18 chains
No chain file                                          not run            cannot run, missing order file
====================================================== ================== ==========================================

With the order check's comparison disabled by hand in the testbench, ``make check-scan-shift-bad`` failed with ``no line 'scan_shift: chain 3 order: 2 of 1491 flip-flops off their listed position'``, so the target cannot pass a check that does not look at the order.

5 Times
=======

The times below are wall-clock times of whole make targets with two simulator threads on a shared machine, on the layout of release 2.0.

================================================ ========== =============
Target                                           Time       Peak memory
================================================ ========== =============
``check-scan-shift`` before the change           4.0 s      0.4 GB
``check-scan-shift`` with the order check        11.3 s     1.0 GB
``check-scan-shift-bad`` (one simulation)        16.1 s     not measured
================================================ ========== =============

Both targets are among the own checks of ``make signoff``. The list step reads the 11.7 MB netlist in about 1.3 s of that time.

6 Not checked
=============

The check trusts the chain file for the chain count, ports and clocks, and holds the netlist to it. It does not look for scan flip-flops that no chain lists, which the floorplan and scan check counts on the placed layout. A chain file written by the flow from a different netlist than the one checked fails in the list step or in the simulation, but the check does not say which of the two is stale. The hand-off netlist of ``make views`` was not simulated; it is traced for chain lengths and polarities by the view check. The whole ``make signoff`` and the flow were not run for this record.
