==============================
Oxbow-PLB Release 1.1
==============================

1 Release
=========

Release 1.1 of oxbow_plb is declared on commit 800179e. It recovers power
and area against release 1.0 (commit 91c0f73) without giving up a target,
as Oxbow-PLB Power and Area Recovery describes. The four release steps
were run from clean checkouts of that commit, with the build folder of
each a link to an empty cache folder: ``make test`` in one checkout with an
empty HOME, as CI runs it, and ``make signoff``, ``make views`` and
``signoff run signoff/oxbow_plb.toml --release --out build/release`` one
after the other in the other. ``make test`` ran beside ``make signoff``,
and no two sign-off runs ran at once. Their verdicts are given in the
following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (16 minutes)
``make signoff``                           SIGNOFF PASS, 30 checks passed (record included), own checks 11 of 11
``make views``                             views: PASS (every view built and checked, nothing rebuilt)
``signoff run ... --release``              SIGNOFF PASS, 30 checks passed, nothing open (56 minutes at -j 4)
=========================================  ====================================================================

The rebuilt layout's DEF is equal byte for byte to that of route_ninth,
whose run signoff_ninth recorded the figures.

2 Figures
=========

The figures of the release's ``make signoff`` run are given in the
following table beside those of release 1.0. They are equal to those of signoff_ninth, as the record check (19 of 19 figures within 2% of runs/signoff.csv) also shows.

==================================  ==================================  ==================================
Figure                              Release 1.0                         Release 1.1
==================================  ==================================  ==================================
Power, sustained workload (TT)      93.9 mW (estimate)                  84.0 mW (estimate)
Placed cells                        93,156                              81,764
Setup, worst of modes and corners   +52.8 ps (func, SS)                 +67.7 ps (func, SS)
Hold, worst of modes and corners    +1.0 ps (FF)                        +4.7 ps (FF)
Static drop                         VSS 1.83%, VDD 1.64% (estimate)     VSS 1.76%, VDD 1.50% (estimate)
``clk_core`` insertion at SS        258.8 ps, skew 28.5 ps              299.2 ps, skew 65.8 ps
DRC, LVS, router                    0 markers, pass, 0 markers          0 markers, pass, 0 markers
Bench                               968 leaf, 969 read, 517 SGL, 5      968 leaf, 969 read, 517 SGL, 5
Coverage, mutants                   100% and 100%, 29/30 and 20/20      100% and 100%, 29/30 and 18/20
Outline                             263.088 x 187.920 um                263.088 x 187.920 um
==================================  ==================================  ==================================

3 Changes since release 1.0
===========================

- The idle register banks of the inbound unit, list memory, scoreboard,
  walk cache, register file and ring node are held behind clock gates in
  place of their hold multiplexers (Oxbow-PLB Specification, section 13).
  The ports see the same behaviour, which sign-off's rtl check proves
  against release 1.0's final netlist.
- The layout keeps none of the placer's own buffering, buffers the input
  ports only, and builds the scan-enable tree with 44 pins to a leaf.
- The ECO repairs slew with ``scan_en`` free of its case analysis at a 15%
  margin in place of 45%, and buffers long clock leaves.
- The outline script takes the core fixed at RTL freeze, and the outline
  and floorplan checks require it.
- The committed LEF and Liberty abstracts, the planned size and the pin
  table are renewed. Every pin keeps its edge, layer and group, but the
  pin placer put some of them at other places along the edge (up to
  38.6 um, ``lst_arready``, whose group spans the east edge), so the top
  level must take the renewed LEF (Oxbow-PLB Integration Notes, section 3).

4 Open items
============

Nothing stands in signoff/pending. The known weaknesses are listed in
Oxbow-PLB Power and Area Recovery, section 8.
