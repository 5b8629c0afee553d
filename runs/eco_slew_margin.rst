=============================
Oxbow-PLB ECO Slew Margin
=============================

1 Difference between the two timers
===================================

In signoff_fourth and signoff_fifth the electrical check failed on one pin
of the scan-enable tree:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst load_slew12743/A 0.3392 ns (at most 0.32)

The router's own timing had read 192 ps on the same net, so the ECO of
release 1.0 repaired slew with a 45% margin. The tree was timed again in
both tools on two layouts of route_sixth: the routed layout before the ECO
(base 6_final, which holds the failing net of route_fifth unchanged) and
the release ECO output. Sign-off's timing was repeated as the sign-off
command runs it, in an openroad session with the SS libraries, the
``func`` SDC read from the project root, propagated clocks, on-chip
variation and a SPEF extracted with the kit's via resistances. The router
was run as the ECO runs it, with both corners, the flow's 6_final.sdc and
its own extraction.

Both sessions see the same boundary. The port has the BUFx4 driving cell
with a zero input transition and reads 23.5 to 23.9 ps in both, the case
analysis holds ``scan_en`` at 0 in both, and both apply the 320 ps
``max_transition`` of the cells' input pins. The following table gives the
three worst nets of the tree on the layout before the ECO, at SS, as the
driver output slew and the worst load slew in ps.

==========  ============  =====  ===============  ================  ===============
Net         Driver        Loads  Router           Router, enable    Sign-off
                                                  free
==========  ============  =====  ===============  ================  ===============
net1710     BUFx2         4      0.0 / 194.5      262.4 / 345.6     254.2 / 339.2
net1508     BUFx2         9      0.0 / 57.5       224.6 / 232.6     222.7 / 230.7
net1709     BUFx2         2      0.0 / 108.0      192.1 / 229.0     184.2 / 221.6
==========  ============  =====  ===============  ================  ===============

The router's timer gives every cell whose input is held by case analysis a
zero output transition, so each buffer of the enable tree drives its net
with a step and the loads see the wire's own slew alone. Sign-off's timer
takes the cell's transition from its tables whatever the constant. With
the case analysis removed, the router reads the tree within 5% of
sign-off. Removing it in sign-off's session changes nothing (231.7 ps at
load_slew12743/A on the release layout, either way), and reading
sign-off's SPEF in the router session moves that pin by 0.3 ps, so neither
the extraction nor the port conditions cause the difference. On the
release layout the router still read that pin at 150.5 ps against
sign-off's 231.7 ps.

The flow's post-CTS script reads the SDC again with the enable free, but
read_sdc adds to the constraints loaded from the placement stage, and
4_cts.sdc still holds the case analysis. The flow's own repairs therefore
saw the tree as constant too. The flow was left as it is, because it
builds the frozen database that the ECO starts from.

2 Fix
=====

flow/eco.tcl now removes the case analysis on ``scan_en`` for both slew
and capacitance passes and for the ECO's final electrical report
(eco_electrical.rpt), and sets it again before each timing repair and
before the SDC is written. Setup and hold are still repaired in the
function mode. Both slew passes use the same margins, ``ECO_SLEW_MARGIN``
and ``ECO_CAP_MARGIN`` in flow/flow.mk.

3 Margin
========

With the enable free, the two timers agree on the same SPEF to within
0.3% at every input pin over 150 ps of the release ECO output. What
remains is the difference between the two extractions and the reroute of
the nets that the ECO changes, which are timed on global-route estimates
during the repair. The following table gives the measured gaps on the
committed ECO output, as sign-off's slew over the router's, for input pins
over 150 and 200 ps at sign-off and for the worst hold-buffer output.

===========================  ======  =======  ======================================
Pins at SS                   Median  Largest  At
===========================  ======  =======  ======================================
Inputs over 150 ps (2,578)   0.978   1.120    hold13353/A (135.2 and 151.4 ps)
Inputs over 200 ps (326)     0.979   1.041    load_slew12880/A (199.8 and 208.0 ps)
Worst hold-buffer output             1.048    hold10784/Y (263.9 and 276.6 ps)
===========================  ======  =======  ======================================

On the release layout the net of hold13353/A has 6% more capacitance in
sign-off's extraction (20.5 against 19.3 fF) at nearly the same
resistance. The reroute adds its own gap: in the release ECO, the 15% pass
after hold repair left hold10282/Y at or under 272 ps, and the router read
it at 290.9 ps after the reroute, at least 7% more.

The slew margin is 15%, so that the router keeps every pin at or below
272 ps. The largest gap of the two extractions (12%) then gives 305 ps at
sign-off, and the 7% of the reroute with the 4.8% of a hold-buffer output
gives the same. A 10% margin would allow 288 ps, which either would take
past 320 ps. The capacitance margin is 10%, as it was after hold repair, since sign-off read
3.9% more capacitance than the router at the worst pin (15.79 against
15.2 fF on the 10% trial).

4 Result
========

The ECO was run on a copy of the release's routed layout, once with the
script of release 1.0 and once each with the fix at a 10% and a 15% slew
margin. The following table compares the three.

=================================  ================  =============  ================
Figure                             Release 1.0 ECO   Fix, 10%       Fix, 15% (kept)
=================================  ================  =============  ================
First slew pass, pins over         937               1              3
First slew pass, resized, added    766, 282          1, 1           3, 2
Hold repair, resized, added        263, 202          36, 197        36, 197
Second slew pass, resized          2                 1              3
Cells changed, nets routed again   1,299, 2,542      236, 468       239, 473
Placed cells (92,672 before)       93,156            92,870         92,871
Cell area                          15,654.3 um2      15,639.8 um2   15,639.9 um2
ECO setup at SS, hold at FF        +44.4, +1.1 ps    +44.3, +8.3    +44.3, +8.3
Router DRC after the reroute       0                 0              0
Sign-off worst slew at SS          286.6 ps          295.4 ps       276.6 ps
Sign-off setup at SS, hold at FF   +52.8, +1.0 ps    +52.0, +7.1    +52.0, +7.1
=================================  ================  =============  ================

The fix removes 280 of the 282 slew buffers and 763 of the 766 resized
cells of the first pass. The 46 hold violations that the wide pass had made
are gone, so the hold repair resizes 36 cells instead of 263, and sign-off
hold at FF rises from +1.0 to +7.1 ps. On the kept output, the electrical
check passes every mode and corner:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 559 s
   PASS  slack        36 of 36 items passed, 561 s
   slew/func/SS pass 0 pins over; worst hold10784/Y 0.2766 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst hold10784/Y 14.78 fF (at most 23.04)
   SIGNOFF PARTIAL oxbow_plb (not signed off): 2 passed

The failing net is mended by upsizing its driver (rebuffer1727, from
BUFx2 to the SLVT BUFx6f) and by a BUFx3 in front of load_slew12743, whose
input now reads 132.7 ps at sign-off and 141.1 ps in the router with the
enable free.

5 Commands
==========

The ECO runs used the recipe of ``make eco`` as ``make -n`` prints it, on
four threads instead of eight, with the release's base 6_final.odb and
6_final.sdc copied into build/. The stock final report of the eco variant
(``do-6_report``) then wrote 6_final.def, and the sign-off run was:

.. code-block:: text

   signoff run signoff/oxbow_plb.toml -D results=build/flow/results/asap7/oxbow_plb/eco \
     --only slack,electrical -j 4 --out build/so_elec

The same run was made on the 10% output. The comparisons of section 1 and
3 were made with short scripts in build/, which read the layouts and
SPEFs named above and list the slew of every pin of the tree, and of every
pin over 120 ps, in each tool.

6 Not run
=========

No whole sign-off run was made on the new ECO output, so DRC, LVS, drop,
routing, placement, the timing audits and the record check were not run,
and the README and runs/signoff.csv still give the figures of release
1.0. The GDS merge (``do-gds``) and ``make views`` were not run, so the
committed LEF and Liberty abstracts are still those of the release ECO
output. The flow's post-CTS constraints were not changed.
