r23: the 1,000 MHz grade's fetch and dispatch change, in simulation
====================================================================

Release 1.3 is to be release 1.2 closed at a 1,000 MHz core clock. Run r22
found that timing allows it and the decode rate does not: lane 3 waits for
the fourth quadrant's first words from about 885 MHz, and a lane's job start
loses a few cycles in some seeded runs at every clock. This run changes the
RTL at both causes and measures the change with the rate runner, before any
layout. The change is ``eco/rtl_1000.patch``, applied on top of
``eco/rtl.patch`` in a copy (``build/fbcd_1000/src``), with its own design
file ``eco/design_1000.json`` at a 1.0 ns core period. ``rtl/`` and
``eco/rtl.patch`` are unchanged, so releases 1.0 to 1.2 build as before. No
layout was run.

What changed
------------

The fetch unit takes a tile's four quadrants interleaved, in chunks of at
most four words (``CHUNK_WORDS``): words 0 to 3 of quadrants 0, 1, 2 and 3,
then words 4 to 7 of each, and so on, one burst a chunk, split at a 4 KB page
as before. The ring is reserved in the same order, so beats still land at the
staging write pointer in ring order and that pointer's crossing is as it
was. The dispatcher steps each lane over the other quadrants' chunks by gaps
that it works out from the four lengths when it takes the job.

A command FIFO entry is now freed when the fabric takes it. The fabric's
command read pointer goes back to the core in Gray code, through its own
synchronizer, and is cleared by the same handshake as the other two
pointers. The fabric's count of outstanding bursts is 8 bits, since 128
reserved words allow 128 one-beat bursts, and its assertion is at 128. The
header cache keeps its line fetched ahead while the fetch unit is pushing a
tile's bursts.

Three changes were found to be needed in the simulation, beyond the plan's
interleave and command crossing:

* A tile reserves one ring extent for each chunk round, not one for the
  whole tile. An extent is done when every quadrant with a chunk in that
  round has read it. With one extent a tile, a tile's words stayed reserved
  until the slowest lane had read its last word, often well into the next
  round, and the ring then held only three tiles. The fetch fell behind and
  the workload dropped to 3,232.5 Mpixel/s at 1,000 MHz (first attempt,
  below).
* The dispatcher picks only lanes whose next word has already arrived, from
  the same synchronized write pointer that the staging read port checks. In
  the first attempt, lanes waiting for late words took most read slots with
  reads that were then refused.
* Each lane's word store holds six words instead of four, so that up to two
  more words of its next job are read ahead (the plan's first job-start
  remedy). The job-start losses traced in the seeded runs came from a lane
  whose store held little of its new job when the job started, while the
  four lanes started within six cycles and the header cache took read slots
  too.

Rates
-----

``runs/grade/rates.py`` ran both rate tests on the grade's RTL with a probe of
its own (``runs/grade/rate_probe_1000.sv``, ``--interleaved``), which traces
the same signals as r22's and frees a command entry when the core sees the
read pointer step. Seed 1, 2:1 payloads and 100 ns of memory latency, as the
bench runs them. Figures are in ``runs/grade/rates_1000.tsv`` and
``runs/grade/summary_1000.rst``.

=========  =====================  =====================  ===================
clk (MHz)  Workload (px/cycle)    Whole-tile (px/cycle)  R beats, workload
=========  =====================  =====================  ===================
850        3,400.0 (4.000)        3,400.0 (4.000)        71.9%
900        3,600.0 (4.000)        3,600.0 (4.000)        76.1%
950        3,800.0 (4.000)        3,800.0 (4.000)        80.3%
1000       4,000.0 (4.000)        4,000.0 (4.000)        84.6%
=========  =====================  =====================  ===================


Before and after at 1,000 MHz, workload, seed 1 (r22 on release 1.2's RTL,
then this run):

=====================================  ===============  ===============
Figure                                 Release 1.2 RTL  Grade RTL
=====================================  ===============  ===============
Mpixel/s (pixels a cycle)              3,943.4 (3.943)  4,000.0 (4.000)
R channel busy, share of aclk cycles   83.4%            84.6%
Bursts in flight, mean / most          7.77 / 8         16.01 / 20
aclk cycles with eight bursts          80.3%            0.0%
Cycles a job waits for ring room       11.2%            0.0%
Ring words reserved, mean / most       104.5 / 128      94.7 / 116
Fourth quadrant's first word (ns)      159.9 / 179.0    136.3 / 137.0
Least slack of lane 3's start (clk)    -4               45
Header lines fetched on demand         0 of 72          0 of 72
Lane hold cycles (not arrived / job    525 / 4 / 0      0 / 0 / 0
start / mid-job)
=====================================  ===============  ===============

Bench seeds
-----------

Seeds 1 to 64 of both rate tests ran at 850, 900, 950 and 1,000 MHz
(``runs/grade/seeds_1000.tsv``, written by ``rates.py --seeds``). Every one
of the 512 runs holds exactly four pixels a cycle, with no lane hold in its
window. Before the six-word store (attempt 2 below), no hold was for a word
that had not arrived, but 5, 9, 46 and 31 workload seeds and 1, 2, 7 and 3
whole-tile seeds lost 1 to 5 cycles at lane job starts at 850, 900, 950 and
1,000 MHz. The release 1.2 RTL had 2 and 1 short at 850 MHz and every seed
short at 1,000 MHz (r22). Seeds 65 to 128 are held out and were not run,
since the RTL is not final (see the area below).

Attempts
--------

1. Interleaved fetch, one extent a tile, reads picked as before: the whole
   bench list fails its rate at 1.0 ns (3,232.5 and 3,247.7 Mpixel/s). The
   ring held three tiles, and lanes 2 and 3 took the read slots with refused
   reads.
2. Chunk-round extents and arrival-aware picks (this patch): the whole bench
   list passes at 1.0 ns and at 1.176 ns, the ten new and old case files
   included. Seeded runs lose only at job starts.
3. On attempt 2, a lane picked again while its last read settles in the
   feeder, so that a lane can take a read every other cycle instead of every
   third: seeded runs were no better (at 1,000 MHz 24 and 3 short, at
   850 MHz 10 and 2), so the job-start losses are not set by one lane's read
   rate. The change was not kept.
4. On attempt 2, six words in each lane's store (this patch): no seed of 1 to
   64 falls short at any of the four clocks. A store of eight slots with six
   in use, tried first, gave the same. So did the six-word store with only
   five words in use (``word_space`` counting to 5, a copy not committed):
   the whole bench list passed at 1.0 ns and no seed of 1 to 64 fell short
   at the four clocks, so a five-word store, one word more than release
   1.2's, may be enough, for about 300 um2 less than this patch. It was not
   synthesized.

Tests
-----

* Three new case files (``chunks``, ``unequal``, ``pages``), written by
  ``tests/grade/make_grade_cases.py`` from the reference model, cover every
  quadrant length from 1 to 17 in every position, unequal lengths with
  surplus words, and chunks that cross a 4 KB page. The grade's design file
  runs them in the bench's ``cases`` run. They pass on release 1.1's RTL and
  on the grade's at 1.0 and 1.176 ns.
* ``tests/grade/fbcd_grade_tb.sv`` is an extra bench of the grade's: a core
  reset with bursts in flight, a header fill near a lane's job start, and
  resets of each domain in the middle of an interleaved tile, each with every
  texel checked and the port's burst order checked against the chunk order.
  All three pass on the grade's RTL at 1.0 and 1.176 ns. On release 1.1's RTL
  the order check fails, as it should, in two of them. Its weaknesses, found
  while writing it: at most 8 bursts were seen in flight on 1.1 (the grade
  was not measured), and that a header fill meets a job start exactly is
  swept over gaps and latencies rather than observed.

Area
----

The grade's RTL was synthesized at its own constraints
(``constraints/fbcd_func_1000.sdc``, SLVT allowed) into
``build/fbcd_1000/synth``: 55,140 cells, 8,342.9 um2 before scan, 4.8% SLVT.
Against release 1.1's RTL synthesized the same way in r22 (48,341 cells,
7,349.6 um2):

==================  =============  =============  ========
Unit                r22 (um2)      r23 (um2)      Flops
==================  =============  =============  ========
each lane           960.8          1,112.1        +268
``u_dispatch``      191.4          389.3          +308
``u_fetch``         675.5          848.3          +281
all                 7,349.6        8,342.9        +1,669
==================  =============  =============  ========

With scan at release 1.2's 12%, that is about 71% starting utilization in
1.2's outline against the grade's ceiling of 68.5%, and about 69% even at
the locked 19,600 um2. The grade cannot be laid out as it stands. A
five-word lane store (attempt 4) is the largest saving found, and the
dispatcher's stored gaps (48 bits a lane) and the extents' tile keys are the
next candidates.

Not run or not met
------------------

* The starting utilization misses the grade's ceiling (above).
* Seeds 65 to 128 were not run (held out until the RTL is final).
* The rate runs with wide top subblocks and with unequal quadrant lengths at
  1,000 MHz were not made. The runner runs only the bench's two rate tests.
* ``signoff run signoff/fbcd_1000.toml --only lock,design,bench`` passes
  (lock 3 of 3, design 14 of 14, bench 16 of 16, figures 4,000 and 4,000
  Mpixel/s), and so do coverage (99.7% of lines and 99.5% of branches by
  the locked bench's own runs) and mutants (every drawn mutant caught by the
  locked bench's own runs). Lock, design and bench were not run on the
  other three configurations this time, except in CI for ``fbcd`` and
  ``fbcd_1_1``. No planted fault of the change, no layout.
* The specification section, the AXI read sequence in the interface
  document and the review rows were written for the change as it stands
  here.
