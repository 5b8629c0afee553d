=============================
Oxbow-PLB Implementation Runs
=============================

1 Run table
===========

``runs.csv`` holds one row for each run of synthesis or layout that was
kept, in the order in which the runs were made. Its columns are listed in
the table below.

============  ==============================================================
Column        Content
============  ==============================================================
run           Name of the run, as used in the record that describes it
date          Date of the run (UTC)
commit        Commit of the sources that the run read
stage         Last stage reached (synthesis, floorplan, placement, CTS,
              route, sign-off)
wns_ps        Worst setup slack at the slow corner, in ps
tns_ps        Total negative setup slack at the slow corner, in ps
hold_ps       Worst hold slack at the fast corner, in ps
overflow      Global-route overflow, in GCell edges
drc           Detailed-route violations, or DRC markers after sign-off
area_um2      Standard-cell area, macros excluded, in um2
cells         Standard-cell instances, macros excluded
note          What the run showed or decided
============  ==============================================================

A column that a stage does not reach is left empty. Slack figures of a
synthesis run are the synthesis estimate with ideal clocks, so they are
not comparable with slack after the clock tree.

2 Run records
=============

Each run that decided something has a record named after it
(``synth_first.rst`` for the first synthesis of the full design). A record
gives the figures, the failing paths or report lines, the diagnosis and
the change that followed.

3 Figures that rest on the macros
=================================

Both SRAM macros have a typical Liberty view only, which every corner
reads with a 10% derate. Slack on paths into or out of the macros is
therefore an estimate.

4 Recorded figures
==================

``signoff.csv`` is written by the sign-off command itself, in a whole run
with ``--record`` (``make signoff SIGNOFF_ARGS=--record``). It holds the
main figures of the release 2.0 run release_2_0, and every later whole run
checks that its figures lie within 2% of them (2% of the period for a
slack).
