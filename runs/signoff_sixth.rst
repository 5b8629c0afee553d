==============================
Oxbow-PLB Sixth Sign-off Run
==============================

1 Run
=====

signoff_sixth is the whole run of the sign-off command made by ``make
signoff SIGNOFF_ARGS=--record`` at commit 9c4dc57, on route_sixth. That
layout carries the ECO of Oxbow-PLB Fifth Sign-off Run, which repairs slew
with a 45% margin before its hold repair. The run gave SIGNOFF PASS and
wrote runs/signoff.csv, and the project's own checks then passed (11 of 11).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 406 s
   PASS  slack        36 of 36 items passed, 414 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  sdc          21 of 21 items passed, 1989 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oxbow_plb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks PASS: 11 checks

2 Figures
=========

The main figures are given in the following table against signoff_second,
the last whole run before this closure work.

==================================  =========================  =========================
Figure                              signoff_second             signoff_sixth
==================================  =========================  =========================
Setup, worst of modes and corners   +102.1 ps                  +52.8 ps (func, SS)
Hold, worst of modes and corners    +1.8 ps                    +1.0 ps (FF)
``clk_core`` insertion at SS        211 ps, skew 31 ps         223 ps, skew 28.5 ps
Clock-pin slew at TT                46.2 ps                    45.6 ps
Static drop                         VSS 3.34%, VDD 2.40%       VSS 1.83%, VDD 1.64%
Power, sustained workload (TT)      93.7 mW                    93.9 mW
Placed cells                        99,149                     93,156 (planned 89,550)
SLVT share (final layout)           not measured               4.44%
DRC, LVS, router                    0, pass, 0                 0, pass, 0
Wire length                         not kept                   920.4 mm
==================================  =========================  =========================

Setup slack fell by about 50 ps. The routed grid trials of Oxbow-PLB Grid
and Bump Trials, section 3, fell in the same way (+43.7 and +53.1 ps), and
in ir_kp the worst path lost 41.5 ps to the difference in clock arrival
between its launch and capture registers. The worst path of signoff_sixth
was not analysed further, since it meets the target. The hold slack of +1.0 ps at FF is the thinnest margin of
the block: the ECO's hold repair aims at 5 ps, and the reroute of its 1,299
changed cells takes some of it back.

3 Not checked
=============

The drop and power rest on the fixed macro power of the limits and on the
typical-only SRAM views, and the slack of every path into or out of a macro
rests on those views too, so these figures are estimates.
