Run r29: release 1.4's RTL in simulation
========================================

Release 1.4 changes the dispatcher and the staging read port of the
1,000 MHz grade at the cause that run r28 found: a tile whose four jobs
start in two rounds, and a payload read refused by a header read at a job
start. The specification's section on release 1.4 gives the rules. This run
covers the change in simulation, before and after, up to the final RTL
(``eco/rtl_1_4.patch`` as of commit 9db3494).

Attempts
--------

The first rule let lane 0 start a job only when every lane held one, from a
registered AND of the four lanes' queues. It held the failing runs of r28
(``rate_unequal`` seeds 1 to 4 at 950 MHz, 3,456.1 to 3,800.0 Mpixel/s for
seed 1) and every run of ``rate_wide`` and ``rate_unequal`` at 850 to
1,000 MHz in 10 MHz steps with seeds 1 to 8, but one:
``rate_unequal`` seed 6 at 910 MHz still held one cycle, which r28 traced
to a refused payload read. Giving payload reads the port first removed that
hold, and the same sweep with seeds 9 to 16 held everywhere, with and
without that second change. The
review of the plan (cases W1 to W3) showed that the AND rule deadlocks
with three or five lanes, breaks if a fabric reset could withdraw jobs, and
loses a round for a tile whose jobs arrive up to four cycles before lane
0's start, which release 1.3 did not. The final rule has lanes 1 and up
follow lane 0, and a header read takes the port after waiting 16 cycles
(W4). The final RTL held every run of ``rate_wide`` and ``rate_unequal`` at
850 to 1,000 MHz in 10 MHz steps with seeds 1 to 12 before the layout
started, and the runs of ``workload``, ``wholetile`` and ``rate_wide`` at
960, 975, 985 and 990 MHz with seeds 1 and 2, where release 1.3 falls short
in every seed.

With the round probe the traced run holds (``rate_unequal`` seed 1 at
950 MHz): no tile is split, and every tile allocated after the first valid
takes 504 cycles from allocation to valid, against 541 to 610 on release
1.3:

.. code-block:: text

   tile  slot  alloc  valid  alloc-to-valid  lane starts (cycle/round)
      0     0     11    398             387  0:258/4 1:313/4 2:320/4 3:325/4
      1     1     15    462             447  0:388/5 1:390/5 2:392/5 3:394/5
   768 tiles; of those allocated after the first valid, alloc-to-valid 504 to 504 cycles, 0 over 512
   0 split tiles

Tests and faults
----------------

The grade bench checks, in every run of release 1.4's extra bench, that
lanes 1 to 3 start a job of lane 0's slot in lane 0's round and never in a
round where lane 0 ran empty, and that a payload read is refused only after
a header read waited 16 cycles. ``round_phase`` runs 71 streams after idle
gaps of 0 to 70 cycles, so that jobs reach lane 0 at all 64 positions of
its round, and holds every tile to 64 cycles; ``header_port`` holds tiles
with dense quadrants to 64 cycles while header lines are read at their job
starts. The extra bench also runs ``rate_unequal`` at 950 MHz and
``rate_wide`` at 960 MHz. Every new run passes on release 1.4's RTL, and
the round and port checks, ``round_phase`` and the two rate runs fail on
release 1.3's. Two planted faults of the change fail the locked bench: a
lane queue that gives up a job its decoder never started (10 of 12 runs
time out) and a header read that is not held off by a payload read (12 of
12 fail on the dispatcher's read-return assertion).

The whole bench list (the locked bench's 12 runs and the extra bench's
runs) passes on release 1.4's RTL in the project's simulator at 1.0 ns and
at 1.176 ns, 42 of 42. ``signoff run --only lock,design,bench``, each with
its own ``--out``, passes on ``fbcd``, ``fbcd_1_1``, ``fbcd_compact``,
``fbcd_1000`` and ``fbcd_1_4`` with the bench figures unchanged: 3,400 and
3,400 Mpixel/s for releases 1.0 to 1.2, 4,000 and 4,000 for 1.3 and 1.4.

Release 1.4's synthesis at the grade's constraints has 7,635.3 um2 of
cells before scan, against 7,660.6 um2 for the grade (run r23).

Acceptance
----------

On the final RTL the rate runner ran the four tests at every clock from 850
to 1,000 MHz in 10 MHz steps with seeds 1 to 32
(``runs/grade/accept_1_4.tsv``), and at 850, 900, 950 and 1,000 MHz with
seeds 1 to 64 (``runs/grade/accept_1_4_64.tsv``), in the project's
simulator. Every run of ``rate_wide``, ``workload`` and ``wholetile`` holds
four pixels a cycle, and so does every run of ``rate_unequal`` below
1,000 MHz. Release 1.3's table of run r28 beside it, least pixels a cycle
over the seeds:

=================  ==============================  ==============================
Test               Release 1.3, seeds 1 to 16      Release 1.4, seeds 1 to 32
                   (run r28)                       (this run)
=================  ==============================  ==============================
``rate_wide``      3.442, short at 960, 965, 985   4.000 at every clock
``rate_unequal``   3.548, short at 930 to 970      4.000 below 1,000 MHz; 3.9999
                                                   at 1,000 (seed 25)
``workload``       3.557, short at 975, 985 to     4.000 at every clock
                   995
``wholetile``      3.527, short at 975, 985 to     4.000 at every clock
                   995
Worst tile time    647 cycles                      505 cycles
from allocation
to valid
=================  ==============================  ==============================

With seeds 1 to 64, ``rate_unequal`` at 1,000 MHz falls short in 7 seeds
(25, 33, 42, 48, 50, 54 and 61) by one or two held cycles in the 36,864 of
the window, 3,999.8 to 3,999.9 Mpixel/s against the bench's 4,000. Every
other test and clock holds in every seed. The worst tile time from
allocation to valid over both sweeps is 506 cycles, within the slots' 512.

These misses are not splits. The round probe on seed 25 shows no split
tile and tiles of 504 or 505 cycles, and one held cycle at cycle 10,965,
where lane 3 starts a job with wide top subblocks. That job's first word
arrived only at cycle 10,958, seven cycles before lane 3's start, and at
one read in three cycles the lane held a single word when the job began.
Release 1.3 holds the same cycle on seed 25. At 1,000 MHz unequal tiles
take 85% of the read channel, so a quadrant whose first chunk follows long
chunks of the quadrants before it has little lead, which the grade's review
case G6 already noted. Removing these cycles needs a lane that can take
reads in consecutive cycles, or two words of the next job read ahead, which
is a change of the lane's store and the dispatcher's read pipeline that this
release does not make. They stay listed as a miss of release 1.4.

Memory latency, as in run r28, seeds 1 to 16 (``runs/grade/latency_1_4.tsv``):

=========  ========  ================  ================  ================  ================
clk (MHz)  Latency   ``rate_wide``     ``rate_unequal``  workload          wholetile
=========  ========  ================  ================  ================  ================
850        60 ns     4.000             4.000             4.000             4.000
850        80 ns     4.000             4.000             4.000             4.000
850        100 ns    4.000             4.000             4.000             4.000
850        120 ns    4.000             4.000             4.000             4.000
850        140 ns    4.000             3.9920, 16 short  4.000             4.000
850        160 ns    3.9965, 16 short  3.958, 16 short   3.9997, 1 short   3.982, 14 short
1000       60 ns     4.000             4.000             4.000             4.000
1000       80 ns     4.000             4.000             4.000             4.000
1000       100 ns    4.000             4.000             4.000             4.000
1000       120 ns    4.000             3.986, 16 short   4.000             4.000
1000       140 ns    3.830, 16 short   3.867, 16 short   3.925, 16 short   3.844, 16 short
1000       160 ns    3.566, 16 short   3.566, 16 short   3.636, 16 short   3.576, 16 short
=========  ========  ================  ================  ================  ================

At 1,000 MHz release 1.4 holds all four tests up to 100 ns, as release 1.3
does (run r28), so the latency that it holds at full rate is not lower. At
120 ns ``rate_unequal`` falls short in both releases, the others hold. At
850 MHz release 1.4 holds all four up to 120 ns, where release 1.3 fell
short in three tests from a split.

With ``--simulator verilator`` the runner builds each bench once with
Verilator and runs it for each case. Release 1.4 held all four tests at
850, 900, 950 and 1,000 MHz with seeds 1 to 16 under Verilator, 256 of 256
runs (``runs/grade/accept_1_4_verilator.tsv``), as the grade bench now
draws the same stimulus in both simulators (run r27).

Held-out seeds
--------------

Seeds 65 to 128 were run once, after the RTL was final and after every
table above, at 850, 900, 950 and 1,000 MHz (``runs/grade/held_out_1_4.tsv``).
They hold every test at 850, 900 and 950 MHz. At 1,000 MHz ``rate_unequal``
falls short in 14 of the 64 seeds (66, 68, 73, 81, 82, 83, 84, 91, 95, 98,
104, 107, 118 and 122), by one to five cycles in the window (3,999.5 Mpixel/s
at worst), with the worst tile at 509 cycles from allocation to valid; the
other three tests hold. These are the same late first chunks as above.

Not run or unchecked
--------------------

* The rate probe marks a lane's job start as a round start with a job
  queued, which release 1.4 no longer starts unless lane 0 did. The runner
  passes over such marks, so the held cycles at job start and the fourth
  quadrant's lead in release 1.4's tables are approximate. The verdicts,
  pixels a cycle and tile times are not affected.
* The tables name the work copies of the RTL and a copy of the grade bench
  from commit 1fdeddf with which they were made; the RTL is that of
  ``eco/rtl_1_4.patch`` and the bench's rate tests are unchanged since.
* Three and five lanes were not simulated.
