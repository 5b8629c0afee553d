==============================
Oxbow-PLB Release 1.2
==============================

1 Release
=========

Release 1.2 of oxbow_plb is declared on commit c7a4d0b. It is the base on
which later fixes are made in the metal and via layers alone: it carries
1,072 spare cells in 67 modules (Oxbow-PLB Specification, section 14),
and its clock tree was balanced again (Oxbow-PLB Spare Cells and Clock
Skew). It changes no function, and its RTL is that of release 1.1
(commit 800179e). Release 1.0 is commit 91c0f73. The release steps were
run from a clean checkout of commit c7a4d0b, with the build folder a link
to an empty cache folder, one after the other: ``make test`` with an empty
HOME, as CI runs it, ``make signoff``, ``make views``, ``make
views-compare`` and ``signoff run signoff/oxbow_plb.toml --release --out
build/release``. No other run shared the machine with them. Their verdicts are given in
the following table. An earlier attempt on commit 6f5bb78 was stopped
when its ``make test`` failed the flow step, whose constraint lint read
the 67 spare flip-flops' tied clocks as unclocked registers; commit
c7a4d0b lets the lint accept exactly the plan's count.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (991 s, empty HOME)
``make signoff``                           SIGNOFF PASS, 30 checks passed (record 19 of 19), own checks 12 of 12
                                           (47 minutes, layout rebuilt from the RTL)
``make views``                             views: PASS (every view built and checked, 33 s)
``make views-compare``                     inputs equal within 0.01 ps, outputs 4.3 to 8.1 ps pessimistic (53 s)
``signoff run ... --release``              SIGNOFF PASS, 30 checks passed, nothing open (66 minutes at -j 4)
=========================================  ====================================================================

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 1.1. They are equal to those of
signoff_tenth, as the record check also shows, and the skew and hold
buffer figures come from the project's clock-tree check and the layout of
route_tenth.

==================================  ==================================  ==================================
Figure                              Release 1.1                         Release 1.2
==================================  ==================================  ==================================
Power, sustained workload (TT)      84.0 mW (estimate)                  83.9 mW (estimate)
Functional placed cells             81,764                              81,973
Spare cells                         none                                1,072 in 67 modules, 1.4 uW
Sign-off's placed cells             81,764                              83,045
Hold buffers                        6,818                               7,049
Setup, worst of modes and corners   +67.7 ps (func, SS)                 +91.6 ps (func, SS)
Hold, worst of modes and corners    +4.7 ps (FF, SRAM write data)       +7.3 ps (FF, ring input)
Static drop                         VSS 1.76%, VDD 1.50% (estimate)     VSS 1.77%, VDD 1.37% (estimate)
``clk_core`` insertion at SS        299.2 ps, skew 65.8 ps              288.3 ps, skew 50.7 ps
``clk_core`` skew at FF             not recorded                        38.6 ps
Clock-pin slew at TT                40.1 ps                             47.9 ps
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 969 read, 517 SGL, 5      968 leaf, 969 read, 517 SGL, 5
Coverage, mutants                   100% and 100%, 29/30 and 18/20      100% and 100%, 29/30 and 18/20
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
==================================  ==================================  ==================================

3 Spare cells
=============

.. include:: spare_cells_signoff_tenth.inc

4 Changes since release 1.1
===========================

- 67 spare modules of 16 LVT cells, each with its own tie cells, are
  placed at the floorplan from the plan (flow/spares.tcl,
  flow/spare_plan.tsv), FIXED and do-not-touch, with every input tied and
  every output open. The scan chains, the shift timing and the floorplan
  check leave the spare flip-flops out, and the project's spare-cell
  check holds every module to the plan on the routed layout.
- The SRAM clock pins are clocked 12 ps ahead of the registers' mean, the
  tree cells are sized into a 34 ps window around it after the tree and
  in the ECO, and the ECO's long-leaf fix copies the leaf buffer.
- Hold is repaired to 0 ps at global routing and to 5 ps in the ECO,
  which mends the ends that the routed wires leave short with one delay
  cell each.
- Sign-off's placed-cell goal is 83,072, the 82,000 functional cells of
  release 1.1 plus the plan's 1,072 spare cells, and the project's
  placed-cell check holds the functional count to 82,000.
- The committed LEF and Liberty abstracts and the pin table are renewed.
  1,076 pins moved along their edges, by at most 37.4 um
  (``lst_rdata[137]``), with edges, layers and groups unchanged, so the
  top level must take the renewed LEF (Oxbow-PLB Integration Notes,
  section 3).

5 Start layout of a metal fix
=============================

A fix on this base starts from the release layout, rebuilt from the
release commit alone in a checkout whose build folder is a link to an
empty folder of its own, as follows.

.. code-block:: sh

   git clone REPOSITORY oxbow_plb_1_2
   cd oxbow_plb_1_2
   git checkout c7a4d0b
   mkdir -p /var/cache/oxbow_plb/release_1_2
   ln -s /var/cache/oxbow_plb/release_1_2 build
   make eco

The folder ``build/flow/results/asap7/oxbow_plb/eco/`` of that checkout
then holds the routed database after the ECO stage (``6_1_fill.odb``), its
DEF (``6_final.def``), netlist and GDS, which are the start of the fix and
the ``start`` of its frozen check (Oxbow-PLB Integration Notes, section
9). The make variable BUILD cannot name another folder for this, since the
synthesis script and the stack set-up write below ``build/``.
The release's own ``make signoff`` ran exactly these steps in its clean
checkout (``make eco`` is its first prerequisite), and the DEF that it
rebuilt equals that of route_tenth byte for byte (``cmp``), so the rebuild
equals the release layout.

6 Open items
============

Nothing stands in signoff/pending. The known weaknesses are listed in the
README (section 2) and in Oxbow-PLB Spare Cells and Clock Skew, section 6:
the skew aim of 40 ps is missed (50.7 ps), the layout holds 231 hold
buffers more than release 1.1, and the two use-count control mutants are
still undecided (Oxbow-PLB Proofs of the Use-Count Mutants).
