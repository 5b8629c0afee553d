============================================
Oxbow-PLB Bench Clock Phases and Large Pages
============================================

1 Cause
=======

At the 1,000 ps ``clk_core`` period of the 1.0 GHz grade the 8 ns ring
clock is exactly eight core periods, so every bench run met the ring
crossing at one phase, with each ring edge a fixed time after a core edge.
The reset runs stepped a reset across a ring access in steps of 4.1 ns or
4.3 ns, coarser than a core cycle, and the core-reset steps checked only the
response status, not the read data. No random traffic wrote a directory
entry with bit 7 set, so only the sixteen commands of the large-pages case
file met the large-page term of the walker.

2 Changes
=========

The testbench now takes the ``clk_ring`` period (``+ring_period_ps``, 8,000
to 10,000) and the delay of its first rising edge after a ``clk_core``
rising edge (``+ring_phase_ps``) from each run (Oxbow-PLB Interface,
section 8.3). Every run reports the ring accesses that crossed to the core
and back, binned by phase in 50 ps bins of the core period. A request is
launched on the ring edge that judges it, and its phase is that edge's time
after the last core edge. The acknowledge leaves on a core edge a whole
number of core periods after the core first samples the request, so modulo
the core period its phase after the last ring edge is the time from the
launching ring edge to the next core edge. The two rows therefore fill
together, and neither needs a look inside the design. A run given
``+phase_sweep`` fails when a bin of either row stays empty.

The runs of design.json are set as the following table lists. Every run
starts at a phase of its own, the four sweep runs use a period that is not
a whole number of core periods, and the other eight, the workload run
among them, use 8.0 ns. Periods of 8,007 to 8,019 ps lie within 1% of the
8.0 ns of design.json.

============ ==================== ============= =====
Run          First ring edge (ps) Period (ps)   Sweep
============ ==================== ============= =====
workload     900                  8,000         no
cases        150                  8,000         no
errors       275                  8,000         no
reuse        525                  8,000         no
holds        650                  8,000         no
short_lists  775                  8,000         no
invalidate   400                  8,000         no
reset_core   25                   8,007         yes
reset_ring   333                  8,019         yes
reset_both   466                  8,011         yes
ring         590                  9,871         yes
backpressure 710                  8,000         no
============ ==================== ============= =====

The reset runs take the minimum reset length as four periods of the ring
clock in use. Each reset run now starts from a random state (random core
inputs with the checks off, other nodes' flits on the ring, and for the
ring reset requests in flight) and steps its reset across a ring access in
steps of 0.9 core periods, from the edge that puts the request flit on
``ring_in`` to seven ring periods later, which covers the request toggle,
both synchronizers and the response. That is 63 points in each run. Even
points read BLOCK_ID and odd points write HOLD_TIMEOUT. The core-reset and
both-resets steps now check that a read answered OK returns BLOCK_ID and
that HOLD_TIMEOUT reads 4,096 afterwards, so a write replayed after the
reset shows. The ring-reset steps keep the check that a cut write takes
effect once or not at all, after odd and even access counts. The
both-resets steps take the four orders of the mid-traffic rounds in turn.

The errors run gained 30 walks on roots of their own, each with one
directory entry of bit 7 set, beside the traffic engine on slots 0 to 13.
The levels 4, 3 and 2 take turns, the entry sits on the path of the first
or of the second leaf table (the buffer then crosses a 2 MB, 1 GB or 512 GB
boundary), bit 0 of the entry is cleared in a quarter of the walks, and 30%
of the leaf entries carry bit 7, which the leaf ignores. About half the
walks are repeated on a second slot. The reference model gives the status,
and the bench counts the table reads into the tables of the walk's root.
The leaf bursts must equal the leaf tables that the walk reaches. The
directory reads must lie between the count of a walk-cache model that holds
only this walk's own fills, with the index of Oxbow-PLB Specification,
section 2.3, and the count of a walk whose every lookup misses, because
another walk's fill can only evict an entry.

3 Results on the design
=======================

The phase table of the reset_ring run (8,019 ps, first edge 333 ps after a
core edge) is the following.

.. code-block:: text

   phase: ring period 8019 ps, first ring edge 333 ps after a core edge, 586 crossings, sweep asked
   phase bin from (ps)    0   50  100  150  200  250  300  350  400  450  500  550  600  650  700  750  800  850  900  950
   ring to core          32   31   24   38   29   19   35   31   23   32   31   27   27   31   28   26   35   30   27   30
   core to ring          30   27   30   33   28   27   31   28   26   32   31   24   30   36   18   30   37   24   31   33
   phase: fewest crossings in a bin 19 ring to core, 18 core to ring

Every run is listed in the following table with the crossings that it
tabled, the fewest in a bin of each row, its length and its processor
time in sign-off's own bench runs (reset_core timed alone, since a failing
run prints no time).

============ ========= ================== ========== ========
Run          Crossings Fewest in a bin    Core       Time (s)
                       (ring, core)       cycles
============ ========= ================== ========== ========
workload     2         0, 0               27,838     0.83
cases        2         0, 0               11,354     0.26
errors       14        0, 0               13,932     0.42
reuse        2         0, 0               4,753      0.11
holds        5         0, 0               5,996      0.16
short_lists  2         0, 0               3,413      0.09
invalidate   2         0, 0               7,279      0.18
reset_core   125       3, 3               30,380     1.25
reset_ring   586       19, 18             95,061     2.17
reset_both   145       4, 4               32,293     0.74
ring         117       2, 2               14,434     0.31
backpressure 4         0, 0               13,889     0.35
============ ========= ================== ========== ========

The errors run reports ``46 large-page walks, 44 with the fewest directory
reads that the cache allows``. The two others had their cached upper entry
evicted by a walk of the traffic engine and stayed within the bound.

4 Finding: zero read data across a core reset
=============================================

The reset_core run fails on the design. A BLOCK_ID read is answered OK with
zero data when ``rst_core_n`` falls from 16.2 ns after the flit was put on
``ring_in``, just after the ring edge that judges the request, to 28.8 ns,
after the core has acknowledged it. It fails at every phase tried (8,000 ps
with the first edge 25, 400 or 900 ps after a core edge, and 8,007, 8,013
and 9,871 ps), with 8 to 10 failing points a run. The lines below come from
``make bench-verilator``.

.. code-block:: text

   BENCH FAIL [reset_core] core cycle 17900, 17900656: BLOCK_ID read across a core reset 16.2 ns after the flit returned 00000000
   BENCH FAIL [reset_core] core cycle 21572, 21572455: BLOCK_ID read across a core reset 28.8 ns after the flit returned 00000000
   BENCH FAIL: 8 failed checks in run reset_core

Oxbow-PLB Interface, section 6.2, has the response to a read carry the read
data, and an outstanding access complete with CORE_RESET while the core is
in reset. The core's own reset takes effect two or three core edges after
the pin falls and clears the response word and the acknowledge toggle,
while the ring node sees the core reset only two or three ring edges after
the pin. In between, the ring node takes the cleared acknowledge, or an
acknowledge that the core gave just before its reset, as the end of the
access and forms the response from the cleared word, status OK and data
zero. The window is about 13 ns wide and does not depend on the phase. The
earlier loop stepped by 4.1 ns and never looked at the read data, so it did
not show.

The finding is the reason for the sixth RTL change (Oxbow-PLB
Specification, section 13). The register file's response word is now reset
to CORE_RESET with zero data, so an access that the cleared toggle ends is
answered CORE_RESET. On the changed RTL the reset_core run passes, and
sign-off's bench check passes 16 of 16 items with coverage at 100% of
lines and branches (run func21, section 6).

5 Failing demonstrations
========================

``make bench-phase-fail`` runs the ring run at exactly 8.0 ns with
``+phase_sweep`` on the bench binary of ``make bench-verilator``, and passes
only if the run fails with empty bins and nothing else. Every crossing
falls in one bin of each row.

.. code-block:: text

   phase: ring period 8000 ps, first ring edge 590 ps after a core edge, 117 crossings, sweep asked
   ring to core           0    0    0    0    0    0    0    0    0    0    0  117    0    0    0    0    0    0    0    0
   core to ring           0    0    0    0    0    0    0    0  117    0    0    0    0    0    0    0    0    0    0    0
   BENCH FAIL [ring] core cycle 12564, 12564800: phase bin 0 to 50 ps of the ring-to-core crossings stayed empty

``make bench-large-page-fail`` copies ``rtl/plb_walker.sv`` into the build
folder with the large-page term left out of the directory fault
(``assign dir_fault = dir_error | ~dir_entry[0];``), builds the bench on
that copy and runs the errors run of design.json. It passes only if the run
ends in BENCH FAIL with a PAGE_FAULT status expected and another one given.
The walk follows the entry of bit 7 as a table pointer, lists the pages
under it and reads the tables below it, so status, read counts and the list
read-back all fail. The first lines are these.

.. code-block:: text

   BENCH FAIL [errors] core cycle 4860, 4860800: status differs: got tag 167 slot 14 code 0 bytes 184 entries 23 level 0 pages 23 top 0, expected tag 167 slot 14 code 5 bytes 152 entries 19 level 4 pages 19 top 0
   BENCH FAIL [errors] core cycle 4861, 4861800: large-page walk tag 167 (bit 7 at level 4, second table, walk 1) issued 6 directory reads, expected 4 to 4
   BENCH FAIL [errors] core cycle 4861, 4861800: large-page walk tag 167 (bit 7 at level 4, second table) issued 2 leaf bursts, expected 1
   BENCH FAIL [errors] core cycle 5065, 5065800: status differs: got tag 191 slot 14 code 0 bytes 312 entries 39 level 0 pages 39 top 0, expected tag 191 slot 14 code 5 bytes 0 entries 0 level 3 pages 0 top 0
   BENCH FAIL [errors] core cycle 5066, 5066800: large-page walk tag 191 (bit 7 at level 3, first table, walk 1) issued 4 directory reads, expected 2 to 2

On the design the errors run passes in the bench build and in sign-off's
own runs.

6 Bench time and coverage
=========================

Sign-off was run on the checkout as follows.

.. code-block:: text

   signoff run signoff/oxbow_plb.toml --only design,bench,coverage -j 4 --out build/signoff_bench

The design check passes with 14 of 14 items, and sees ``clk_ring`` applied
at 8.0, 8.011, 8.019 and 9.871 ns. The bench check passes 15 of 16 items and
is OPEN, because the reset_core run fails on the row of the pending list.
It took 116 s, most of it the build, and the twelve runs took about 6.9 s of
processor time together, against 4.8 s before. Coverage is not measured
while a run fails, so its check is OPEN on a second row. A copy of the
checkout in the build folder, with only the read-data check of the
stepped core reset taken out, was run through the same three checks and
gave coverage of 100% (1,404 of 1,404 lines and 568 of 568 branches).

On the RTL of release 2.1, with the response word reset to CORE_RESET,
the same checks and the mutants were run again into build/signoff/func21.
The design check passed 14 of 14 items, the bench check 16 of 16 and the
coverage check 3 of 3, with 1,404 of 1,404 lines and 568 of 568 branches.

The results before and after the change are compared in the following
table.

====================================== ====================== ======================================
Figure                                 Release 2.0            This change
====================================== ====================== ======================================
Bench runs                             12                     12
Processor time of the runs             4.8 s                  6.9 s
Ring phase seen                        one for every run      one a run, and all 20 bins in 4 runs
Core, ring, both reset points          16, 28, 0              63, 126, 63
Large-page walks in random traffic     0                      46 (30 buffers, 16 repeated)
Leaf, read, SGL beats per 1,000 cycles 968, 968, 516          968, 968, 516
First read data (cycles)               5                      5
Line and branch coverage               100%, 100%             100%, 100% (func21, RTL of release 2.1)
====================================== ====================== ======================================

The workload run keeps the clocks of release 2.0, with its first ring edge
900 ps after a core edge and an 8.0 ns period, so its figures are
unchanged.

7 Not run
=========

The netlist-simulation check of sign-off was not run on these bench
changes alone. It runs in the release steps. The runs were not repeated in
the four-state simulator (``make bench``), and each used the single seed of
design.json. The core-to-ring phase is not seen at a port. It is derived
from the request's phase, so the two rows of a table do not fill
independently, and the bench shows no more about the acknowledge's own
synchronizer than that. The phase bins span the core period, so the ring
period only enters through its remainder. For a walk whose bit-7 entry lies
on the second leaf table's path at level 2 or 3, the directory reads are
checked against a range, not an exact count. The finding was diagnosed from
the bench's lines and the RTL, not from a waveform.
