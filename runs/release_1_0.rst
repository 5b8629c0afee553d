==============================
Oxbow-PLB Release 1.0
==============================

1 Release
=========

Release 1.0 of oxbow_plb is declared on commit 91c0f73. The four release
steps were run from clean checkouts of that commit, with the build folder
of each a link to an empty cache folder: ``make test`` in one checkout with
an empty HOME, as CI runs it, and ``make signoff``, ``make views`` and
``signoff run signoff/oxbow_plb.toml --release --out build/release`` in the
other. Their verdicts are given in the following table.

=========================================  ====================================================================
Step                                       Verdict
=========================================  ====================================================================
``make test``                              14 passed, 0 failed (about 22 minutes)
``make signoff``                           SIGNOFF PASS, 30 checks passed (record included), own checks 11 of 11
``make views``                             views: PASS (every view built and checked, nothing rebuilt)
``signoff run ... --release``              SIGNOFF PASS, 30 checks passed, nothing open (about 38 minutes)
=========================================  ====================================================================

A first attempt ran the sign-off run of ``make signoff`` and the release
run side by side while ``make test`` ran. One whole run takes about 22 GB
at its peak, and the machine has 47 GB, so the kernel stopped both sign-off
runs for lack of memory (exit 137) before they ended. ``make test`` had
passed in that attempt, and the two sign-off steps were then run one after
the other, which the table above reports.

2 Figures
=========

The figures of the release's ``make signoff`` run are equal to those of
signoff_sixth, as its record check (within 2% of runs/signoff.csv) also
shows. The main ones are given in the following table.

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup, worst of modes and corners   +52.8 ps (func, SS)
Hold, worst of modes and corners    +1.0 ps (FF)
``clk_core`` skew, clock slew       28.5 ps, 45.6 ps
Static drop                         VSS 1.83%, VDD 1.64% (estimate)
Power, sustained workload (TT)      93.9 mW (estimate)
Placed cells                        93,156
DRC, LVS, router                    0 markers, pass, 0 markers
Bench                               968 leaf, 969 read, 517 SGL beats per 1,000 cycles, first data 5
Coverage, mutants                   100% lines and branches, 29 of 30 and 20 of 20
==================================  =========================================
