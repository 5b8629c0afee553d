===========================================
Oxbow-PLB Large-Page Cases
===========================================

1 Function under test
=====================

Release 1.2 followed a directory entry with bit 7 set as a pointer to a
next-level table. The function now ends the walk at such an entry of level
4, 3 or 2 exactly as at a non-present one: PAGE_FAULT at the level of the
entry, nothing listed for the pages under it, and no walk-cache fill. At
the leaf, bit 7 stays ignored (Oxbow-PLB Specification, sections 2.2 and
2.3, and Oxbow-PLB Interface, sections 3.3 and 3.4). The reference model,
the case generator, the top-level testbench and the walker unit bench were
brought to this rule, and a new case file, ``tests/cases/large_pages.hex``,
covers it. It is built by ``large_pages()`` in ``model/gen_cases.py`` and
read by the cases run of the testbench after the eight earlier files.

2 Case file
===========

Every entry with bit 7 and bit 0 set keeps the pointer to a mapped table,
so a walk that followed it would list the buffer and end OK. Every leaf
entry of the file has bit 7 set, with flags drawn from 0x081, 0x083,
0x0A3, 0x0E7, 0x8000_0000_0000_0083 and 0x7FF0_0000_0000_0085, and those
pages are listed. The commands run one after another on a cache that the
core reset before the file has swept. Their expected results are given in
the following table (code 0 is OK and code 5 is PAGE_FAULT).

=====  ======  =============================================  ====  =====  =====  =====  =====
Tag    Format  Command                                        Code  Level  Pages  Bytes  Reads
=====  ======  =============================================  ====  =====  =====  =====  =====
2304   PRP     6 pages, walk on an empty cache                0     0      6      48     3
2305   PRP     level-2 bit 7 in the cached level-2 table      5     2      0      0      1
2306   SGL     the same walk again                            5     2      0      0      1
2307   SGL     level-3 bit 7 in the cached level-3 table      5     3      0      0      1
2308   PRP     the same walk again                            5     3      0      0      1
2309   PRP     level-4 bit 7 in the root table                5     4      0      0      1
2310   SGL     the same walk again                            5     4      0      0      1
2311   SGL     walk of tag 2304 again                         0     0      6      32     0
2312   PRP     normal level-2 entry beside the one of 2305    0     0      2      16     1
2313   SGL     normal level-3 entry beside the one of 2307    0     0      2      32     2
2314   SGL     level-4 bit 7, bit 0 clear                     5     4      0      0      1
2315   PRP     level-3 bit 7, bit 0 clear                     5     3      0      0      2
2316   SGL     level-2 bit 7, bit 0 clear                     5     2      0      0      3
2317   PRP     second table, level-2 bit 7                    5     2      8      64     4
2318   SGL     second table, level-3 bit 7, past 1 GB         5     3      12     32     4
2319   PRP     second table, level-4 bit 7, past 512 GB       5     4      4      32     4
=====  ======  =============================================  ====  =====  =====  =====  =====

A status alone does not show a cache hit, so the file gives each command
the number of directory reads that it must issue (the Reads column). The
count is carried by a new record of kind 0x04 in front of the command
record, with the count in its header and no payload. The testbench counts
the ``tbl_`` AR handshakes with ``tbl_arid[5]`` low from the issue of the
command to the end of its list read-back, and the next command is issued
only after that. A faulting entry that was installed would give the repeat
walks (2306, 2308, 2310) zero reads and a list, and a cache that kept no
entry would give tag 2311 three reads instead of zero. Earlier files hold
no such record, and the other record kinds and the file header are
unchanged.

The reference model computes the counts with a model of the walk cache:
128 direct-mapped lines, lookups at levels 2, 3 and 4 with the hit nearest
the leaf taken, and a fill for every directory entry that the walk
follows. The index hash is that of Oxbow-PLB Specification, section 2.3
(7-bit XOR folds of the prefix and the root frame, with a salt per level),
which gives the form that the walk-cache unit had in release 1.2.
The generator refuses a count where the specification leaves it open,
which is a walk over two leaf tables that stops at the leaf stage of the
first table, because its second-table reads may or may not be issued.

3 Earlier case files
====================

``entry_flags()`` draws the flags of every new entry from a list that
holds 0x083, so directory entries of the earlier files could carry bit 7.
Directory entries now drop bit 7 after the draw, so the random stream is
the same, only the directory entries that had drawn 0x083 change, and leaf
entries keep their flags. Replayed on the new model, the committed files
would have given 20 statuses different from their expected ones, in 83
walks. The regenerated files changed as the following table shows.

=================  =============  =========================================================
File               Lines changed  Change
=================  =============  =========================================================
prp_basic.hex      6              directory entry values, 0x083 to 0x003
sgl_merge.hex      3              directory entry values, 0x083 to 0x003
faults.hex         8              directory entry values, 0x083 to 0x003 (6) and, where
                                  bit 0 had been cleared, 0x082 to 0x002 (2)
read_errors.hex    3              directory entry values, 0x083 to 0x003
short_lists.hex    3              directory entry values, 0x083 to 0x003
bad_format.hex     3              directory entry values, 0x083 to 0x003
lengths.hex        0
list_full.hex      0
=================  =============  =========================================================

Each regenerated file was compared with its committed version record by
record. Every changed line is the value word of a table entry whose frame
is the base of another table of the file, and differs only in bit 7. The
line count, every command, expected status and list word, the read errors
and every ``expect`` comment line are unchanged.

4 Release 1.2
=============

The 17 RTL files of design.json were exported from release 1.2 into the
build folder with ``git show c7a4d0b:rtl/FILE``, and the cases run
(``+test=cases +seed=2``) was started by hand with the simulator command
line of ``make bench`` (tools/sim.mk), with a file list that names the
exported RTL and the new testbench. It failed with 26 failed checks, and
its first mismatch is this:

.. code-block:: text

   BENCH FAIL [cases] core cycle 9979, 11396889: status differs: got tag 2305 slot 1 code 0 bytes 24 entries 3 level 0 pages 3 top 0, expected tag 2305 slot 1 code 5 bytes 0 entries 0 level 2 pages 0 top 0
   BENCH FAIL [cases] core cycle 10033, 11458557: case file tests/cases/large_pages.hex tag 2306 issued 0 directory reads, expected 1

The eight earlier files passed on it. The results of the commands with a
faulting entry are compared in the following table (release 1.2 left,
working tree right).

=====  =================================  =================================
Tag    Release 1.2                        This RTL
=====  =================================  =================================
2305   OK, 3 pages, 1 read                PAGE_FAULT level 2, 1 read
2306   OK, 3 pages, 0 reads               PAGE_FAULT level 2, 1 read
2307   OK, 3 pages, 2 reads               PAGE_FAULT level 3, 1 read
2308   OK, 3 pages, 0 reads               PAGE_FAULT level 3, 1 read
2309   OK, 3 pages, 3 reads               PAGE_FAULT level 4, 1 read
2310   OK, 3 pages, 0 reads               PAGE_FAULT level 4, 1 read
2314   PAGE_FAULT level 4, as expected    PAGE_FAULT level 4
2315   PAGE_FAULT level 3, as expected    PAGE_FAULT level 3
2316   PAGE_FAULT level 2, as expected    PAGE_FAULT level 2
2317   OK, 21 pages                       PAGE_FAULT level 2, 8 pages
2318   OK, 25 pages, 5 reads              PAGE_FAULT level 3, 12 pages, 4 reads
2319   OK, 10 pages, 6 reads              PAGE_FAULT level 4, 4 pages, 4 reads
=====  =================================  =================================

The walker unit bench gained a step with entries of bit 7 set at levels 4,
3 and 2, each walked twice, and a check that no entry with bit 0 clear or
bit 7 set is ever offered to the walk cache. On release 1.2's walker it
failed with 42 errors, the first being ``cycle 1525: level-2 entry
0000000000117081 installed in the walk cache``.

Two changes of the fill term were also run by hand in the cases run, in
copies of the walker in the build folder. A fill that ignores bit 7
(``dir_fill = dir_valid & ~(dir_error | ~dir_entry[0]) & permit[dir_ctx]``)
failed first at tag 2306, which got OK with 3 pages from the installed
entry, and the walker unit bench failed on it as well. A walker that never
fills gives every status right and failed on the read counts alone, first
with ``tag 2305 issued 3 directory reads, expected 1``. A copy of
``large_pages.hex`` with the count of tag 2311 changed from 0 to 1 failed
with ``tag 2311 issued 0 directory reads, expected 1``, and a copy with a
count record in front of END failed with ``has a directory-reads record at
word 360 and no command after it``.

5 Results
=========

Every step below ran on the working tree with the fix in
``rtl/plb_walker.sv``. The make targets were given
``BUILD=/var/cache/oxbow_plb/h_tests``, and sign-off was run from the
checkout as follows.

.. code-block:: text

   signoff run signoff/oxbow_plb.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/oxbow_plb/h_tests/signoff_function

The results are listed in the following table.

======================================  =================================================================
Command                                 Result
======================================  =================================================================
``make cases``, ``make cases-check``    9 case files match a fresh generation
``make model-test``                     109 passed
``make bench``                          12 of 12 runs pass in the four-state simulator
``make bench-verilator THREADS=4``      12 of 12 runs pass, 4.1 s of processor time
``make unit-walker THREADS=4``          PASS in all three runs, 315 of 315 statuses
``signoff run`` as above                lock, design, bench, coverage and mutants pass, SIGNOFF PARTIAL
======================================  =================================================================

The new tests of the model were also run against release 1.2's
``model/plb_model.py``. There the 12 tests of ``test_large_pages.py`` with
a directory entry of bit 7 set fail and its 5 leaf tests pass, and
``test_walk_cache.py`` stops at its import of the walk-cache model.

The cases run reports ``cases: 9 files, 100 case commands, 16 directory
read counts`` in both simulators and in sign-off's own bench runs. The
workload figures are unchanged from release 1.2, as the following table
shows.

===============================  =============  ==========  =========  ========  ===========
Figure                           Requirement    Four-state  Verilator  Sign-off  Release 1.2
===============================  =============  ==========  =========  ========  ===========
Leaf beats per 1,000 cycles      at least 900   968         968        968       968
Read beats per 1,000 cycles      at least 900   969         969        969       969
Unmerged SGL leaf beats          at least 450   517         517        517       517
First read data (cycles)         at most 5      5           5          5         5
===============================  =============  ==========  =========  ========  ===========

Sign-off's coverage and mutant figures are given in the following table
beside those of release 1.2.

===============================  ==============  ======================  ======================
Figure                           Limit           Release 1.2             This run
===============================  ==============  ======================  ======================
Line coverage                    at least 90%    100%                    100%, 1404 of 1404
Branch coverage                  at least 90%    100%                    100%, 568 of 568
Mutants caught (all)             at least 85%    29 of 30                29 of 30
Mutants caught (control)         at least 70%    18 of 20                18 of 20
===============================  ==============  ======================  ======================

The mutants drawn are those of an earlier function run of sign-off on
release 1.2's RTL, whose walker line numbers are two lower, and the three
survivors are the same: number 17 (a constant bit of ``u_list_mem.queue_valid``) and
the use-count mutants 98 and 109. No mutant of the draw changes the fault
condition of the directory beat, so the sign-off mutant figures say
nothing about the new term. The term was tested by the runs of section 4
instead.

6 Not run
=========

The rest of sign-off (netlist simulation, equivalence, layout, timing and
the decks) was not run, and neither were the project's own checks. The
case file was not run on a netlist or on the metal fix. The run on
release 1.2's RTL and the hand changes of section 4 ran in the four-state
simulator only. The top-level runs used the single seed that design.json
gives each, and no other seed was tried. No random traffic of the
testbench writes an entry with bit 7 set, so at the top level only the
sixteen commands of the case file meet one. The expected read counts rest
on the index hash of the specification, so a change of the hash or of the
cache's size needs the file generated again.
