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
``eco/rtl.patch`` are unchanged, so releases 1.0 to 1.2 build as before. The
grade's layout is run r24.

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
* Each lane's word store holds five words instead of four, so that the
  first word of its next job is read ahead (the plan's first job-start
  remedy, with one word where the plan has two). The job-start losses traced
  in the seeded runs came from a lane whose store held little of its new job
  when the job started, while the four lanes started within six cycles and
  the header cache took read slots too. Every word passes through a spare
  register into one of four slots, and the slots and the spare load on
  gated clocks (attempt 5).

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
window, with the six-word store of attempt 4 and again with the five-word
store of attempt 5 (the table is the same). Before either (attempt 2 below), no hold was for a word
that had not arrived, but 5, 9, 46 and 31 workload seeds and 1, 2, 7 and 3
whole-tile seeds lost 1 to 5 cycles at lane job starts at 850, 900, 950 and
1,000 MHz. The release 1.2 RTL had 2 and 1 short at 850 MHz and every seed
short at 1,000 MHz (r22).

Seeds 65 to 128 were held out until the RTL was final (attempt 5), and then
run once at the same four clocks (``runs/grade/seeds_1000_held_out.tsv``).
All 512 runs hold four pixels a cycle with no lane hold. The least lead of
quadrant 3's first word over lane 3's start is 45 cycles at 1,000 MHz, as
for seeds 1 to 64.

Stress tiles
------------

The seeded runs keep every quadrant at 8 words, so two rate tests of the
grade's own bench stream 768 other tiles each, measured like the workload
(``rate_wide``: 2:1 tiles whose residual bits all lie in the top two
subblocks of a random set of quadrants, all four in half the tiles;
``rate_unequal``: four different quadrant lengths of 1 to 17 words that sum
to 32, at a pitch where some chunks cross a 4 KB page). ``rates.py --stress``
ran them with seeds 1 to 16 at the four clocks, beside the two bench rate
tests on the same seeds (``runs/grade/stress_1000.tsv``):

=========  ===============  ==============================  ========  =========
clk (MHz)  ``rate_wide``    ``rate_unequal``                workload  wholetile
=========  ===============  ==============================  ========  =========
850        4.000, 0 short   4.000, 0 short                  4.000     4.000
900        4.000, 0 short   4.000, 0 short                  4.000     4.000
950        4.000, 0 short   3.624 at least, 11 of 16 short  4.000     4.000
1000       4.000, 0 short   4.000, 0 short                  4.000     4.000
=========  ===============  ==============================  ========  =========

Pixels a cycle are the least over the 16 seeds. No run failed on data or on
the chunk order. At 1,000 MHz the unequal tiles leave less lead: quadrant
3's first word arrives as little as 8 cycles before lane 3 starts, against
45 for 2:1 tiles. Under Verilator, ``rate_unequal`` with seed 1 at 1.0 ns
gives 3,999.5 Mpixel/s, just short, where the project's simulator gives
4,000.0.

The shortfall at 950 MHz is steady from the first tile. The probe puts
36,833 held lane cycles at job starts and 3,149 mid-job, summed over the 11
seeds, none for words not yet arrived, and lanes 1 to 3 hold while lane 0
never does. That split hides late words, because the probe counts a word as
not arrived only when its read is refused, and the grade's dispatcher never
asks for a word that has not arrived. A trace of the dispatcher, not
committed, splits the held cycles into 79% where the lane waits for its own
read in flight (a lane gets one staging read in three cycles) and 17.5%
where the first word of the new job has not arrived. Underneath, a tile
then takes about 555 cycles from allocation to valid, against 504 in the
seeds that pass. Above 8 x 64 = 512 cycles the eight tile-buffer slots cap
the rate near 3.69 pixels a cycle, tiles are allocated late, lanes start
with empty stores and hold, and the latency stays long. Why only some seeds
and clocks fall into this state was not found, and no fix was tried. At
940 MHz the same 11 seeds fall short, at 960 MHz every ``rate_wide`` seed
(down to 3.515 pixels a cycle) and the other 5 ``rate_unequal`` seeds do,
and 925 and 975 MHz pass. The six-word store of attempt 4 gives the same
short seeds, so attempt 5 is not the cause.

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
   1.2's, may be enough. But the grade then synthesized to 8,342.9 um2, a
   starting utilization of 71.17% against the ceiling of 68.5% (area below).
5. On attempt 2, five words as four slots and a spare register that every
   word passes through (this patch): a word moves into its slot one cycle
   after extraction frees it, which is still in time for the window stage,
   and the parser and the error bits read the spare too. The bench logs of
   the whole list at 1.0 ns are identical to those of the six-word store
   with five in use, the seeded table is the same as attempt 4's, and
   ``rates_1000.tsv`` differs only in the ring's mean occupancy (99.3 words
   instead of 94.7 at 1,000 MHz, since one word fewer waits in each lane).
   A first version wrote a word arriving with a free slot straight into it
   and the rest into the spare, so each slot bit needed a three-way select
   (1,061.5 um2 a lane, 69.92%). Passing every word through the spare took
   that away (1,032.1 um2 a lane, 69.22%), and loading the slots and the
   spare on gated clocks took away the hold multiplexers of their 650 flops
   (938.7 um2 a lane, 67.15%).

Tests
-----

* Three new case files (``chunks``, ``unequal``, ``pages``), written by
  ``tests/grade/make_grade_cases.py`` from the reference model, cover every
  quadrant length from 1 to 17 in every position, unequal lengths with
  surplus words, and chunks that cross a 4 KB page. The grade's design file
  runs them in the bench's ``cases`` run. They pass on release 1.1's RTL and
  on the grade's at 1.0 and 1.176 ns.
* ``tests/grade/fbcd_grade_tb.sv`` is an extra bench of the grade's: a core
  reset with up to 34 bursts in flight, a header fill near a lane's job start, and
  resets of each domain in the middle of an interleaved tile, each with every
  texel checked and the port's burst order checked against the chunk order.
  All three pass on the grade's RTL at 1.0 and 1.176 ns. On release 1.1's RTL
  the order check fails, as it should, in two of them. The reset test first
  kept at most 8 bursts in flight and then passed with a drain count of 4 or
  5 bits, since the count came back to zero exactly when the last burst
  ended and the memory returned the bursts without gaps. It now keeps up to
  34 in flight and answers each burst 25 ns after the one before, and a
  5-bit count then fails on data (planted fault ``drain_count_narrow``). A
  weakness remains: that a header fill meets a job start exactly is swept
  over gaps and latencies rather than observed.
* Two planted faults of the change are ``[[fault]]`` entries of
  ``signoff/fbcd_1000.toml``: the 5-bit drain count, and a quadrant's first
  chunk placed by its own length instead of the previous quadrant's, which
  fails the ``chunks`` and ``unequal`` cases and the grade bench.

Area
----

The grade's RTL was synthesized at its own constraints
(``constraints/fbcd_func_1000.sdc``, SLVT allowed) into
``build/fbcd_1000/synth``. Against release 1.1's RTL synthesized the same way
in r22 (48,341 cells, 7,349.6 um2):

==================  ==========  ============  ============  ======================
Unit                r22 (um2)   attempt 4     attempt 5     Flops, attempt 5
==================  ==========  ============  ============  ======================
each lane           960.8       1,112.1       938.7         +135
``u_dispatch``      191.4       389.3         388.0         +308
``u_fetch``         675.5       848.3         851.2         +281
all                 7,349.6     8,342.9       7,660.6       +1,137
==================  ==========  ============  ============  ======================

The floorplan check (``checks/utilization.py`` on the grade's floorplan, with
every flop at its scan size) reads:

.. code-block:: text

   utilization  71.17% (at most 68.5): cells 9380 um2 with 14220 flops at scan size, ...  FAIL
   utilization  67.15% (at most 68.5): cells 8658 um2 with 13688 flops at scan size, ...  PASS

The first line is attempt 4, the second attempt 5, both in release 1.2's
outline (core 17,906 um2, macros 3,365 um2).

Not run or not met
------------------

* ``rate_unequal`` falls short at 940 to 960 MHz and ``rate_wide`` at
  960 MHz (stress tiles, above). The cause is traced to the tile-buffer
  slots' lifetime but not to its trigger, and no fix was tried. Of the
  grade's four clocks, 850, 900 and 1,000 MHz hold on every stress run and
  950 MHz does not.
* The probe's hold causes cannot show a late word on the grade's RTL.
* Stress runs used 16 seeds, one memory latency (100 ns) and the project's
  simulator only, except the one Verilator run above.
* ``signoff run signoff/fbcd_1000.toml --only lock,design,bench`` passes
  (lock 3 of 3, design 14 of 14, bench 16 of 16, figures 4,000 and 4,000
  Mpixel/s), and so do coverage (99.7% of lines and 99.5% of branches by
  the locked bench's own runs) and mutants (every drawn mutant caught by the
  locked bench's own runs) for attempt 4. Attempt 5 and the faults of the
  change were judged in the grade's whole sign-off runs (run r24).
* The specification section, the AXI read sequence in the interface
  document and the review rows were written for the change as it stands
  here.
