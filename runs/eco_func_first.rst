=========================================
Oxbow-PLB Functional ECO eco_func_first
=========================================

1 Stage
=======

eco_func_first is the first run of the functional ECO stage of release 2.2
(``make eco-func``, flow/eco_func.mk and flow/eco_func.tcl) with the patch
of the 2.2 fault fix. The stage was first run from uncommitted files on
commit 940b059, with ``ECO_FUNC_START`` and ``ECO_FUNC_CHAINS`` pointing at a
copy of the routed layout and chain file of release 2.1, rebuilt by ``make
eco`` of that commit. It was then run again with the committed stage
(commit c9f260c) on the layout that ``make eco`` of that commit rebuilt, in
4 minutes 46 seconds at 4 threads, and every figure of section 3 came out
the same. The patch holds 340 cells, 27 registers of ``u_inbound``, 367
new nets, 13 removed cells and two moved pins (the D inputs of
``u_scoreboard.chk_result[0]`` and ``[1]``).

The start guard compares the DEF, the GDS with its dates zeroed and the
database against flow/release_2_1.sha256, which was written from the build
of the release run. A second build of the same commit, made two hours later,
gave the same three sums, so the rebuild is taken as deterministic. The
guard passed on the copy and refused each of three copies with one DEF
line, one GDS coordinate byte or one database byte changed
(``make eco-func-refuse``).

2 Cause and fix
===============

The first runs placed the patch, routed it and repaired it on the new
cells and nets alone. Setup at SS then ended at -83.4 ps, on the path from
``u_inbound.fifo_count[1]`` through 24 cells of the start layout into
three patch cells and the new register ``u_inbound.cand_wrapped``. The start
path already arrives 34 ps before the new register's required time, so no
size of the three patch cells closes it. The stage therefore lets the start
cells on the paths that still miss change Vt in place, in cells of the same
footprint, which move no cell and need no new wire. Repair rounds repeat on
each new extraction while either margin is missed. Each round moved the
worst path by up to 30 ps, so setup is repaired to a 20 ps margin, and the
run met it in the third round.

Placement first cleared fill in three rows around each new cell, and nine
cells were legalized up to 24.6 um away. Windows of five rows and 3 um on
each side brought the largest displacement to 4.8 um.

3 Figures
=========

The stage's figures are given in the following table, from its log and
record (eco_func_record.tsv), against the start. Slack comes from the
stage's own extraction with the function-mode SDC.

==========================================  ====================  ================================================
Figure                                      Release 2.1 start     eco_func_first
==========================================  ====================  ================================================
Setup WNS, SS                               +43.7 ps              +23.5 ps
Hold WNS, FF                                +7.5 ps               +7.5 ps
Worst setup through a patch cell, SS        none                  +23.5 ps
Worst hold through a patch cell, FF         none                  +13.8 ps (an SI pin)
Standard cells                              82,585                83,079
Cells added (patch, flip-flops, repair)     none                  319, 27, 161
Cells removed                               none                  13
Start cells to another Vt                   none                  33
SLVT share                                  4.25%                 4.36%
Spare cells used                            none                  21 (11 INV, 4 XOR2, 3 NAND2, 2 XNOR2, 1 NOR2)
Nets routed again                           none                  1,025 (40 clock and scan-enable leaves)
Nets moved by the router                    none                  476
Signal wire added                           none                  +11,315 um
Fill cells                                  127,658               127,496
Router violations after each route          none                  0
Sign-off setup, worst of modes and corners  +52.5 ps (release)    +33.2 ps
Sign-off hold, worst of modes and corners   +7.3 ps (release)     +7.3 ps
==========================================  ====================  ================================================

Every new register hangs on an ungated leaf of ``clk_core`` within 9.6 um
and on a scan-enable leaf within 1.1 um. Seven went into chain 1 and
twenty into chain 2, which now hold 1,498 and 1,511 stages. The shift
simulation passed on the ECO netlist with the renewed chain file (24,057
stages, 0 off their position), and failed with the start's chain file, as
it must (``make eco-func-scan-stale``). The spare-cell check passed with the
stage's list of 52 spare pins. Shift-mode timing on placement estimates
(``make shift-timing``) read +8.8 ps of hold and +10.4 ps at the SI pins,
the same as the start.

The sign-off command was run on the result with ``--only slack,electrical``
at ``-j 4``, about 480 s for each group. Both groups passed, slack 36 of 36
items and electrical 13 of 13:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.033191 hold_slack_ns=0.007318

The frozen check of the release 2.2 configuration (``--only frozen``, with
the 13 replaced gates excepted) then passed 6 of 6 items, with 507 cells
added, 13 removed, 32 start cells resized, none moved and 1,642 nets
rerouted. Sign-off counts more rerouted nets than the stage's record, which
compares wire length per net.

4 Not run
=========

No other sign-off check was run on this result in this run: not
equivalence, clocks, routing, antennas, DRC or LVS. Those are in the whole
sign-off runs of release 2.2. The DRT-1231 retry in the stage was never
triggered.
