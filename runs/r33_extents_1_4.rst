Run r33: release 1.4's extent queue in simulation
=================================================

Release 1.4 as first declared (commit 130edfc, run r29) held four pixels a
cycle on every test and clock of the rate runner but one: ``rate_unequal``
at 1,000 MHz lost one or two cycles in 7 of seeds 1 to 64, and in 14 of the
held-out seeds 65 to 128. This run finds the cause, tries two fixes and
takes the second into ``eco/rtl_1_4.patch`` (commit a8ae998). The
specification's section on release 1.4 gives the rule, and review cases W7
to W12 its faults.

The cause
---------

Run r29 put these holds down to the lane's read rate, one staging read in
three cycles. That was wrong. A copy of the dispatcher in which one lane can
be picked in consecutive cycles (a pick moves the feeder as it enters the
request stage, and a refused request stays there) left the same seeds short
by the same cycles at 1,000 MHz: seeds 25, 33, 42, 48, 50, 54 and 61,
3,999.7 Mpixel/s at worst. The job's first word had simply not arrived
earlier.

``runs/grade/reservation_wait.py`` reads the rate probe's trace and, for
each tile, gives the cycles from its reservation in the ring to the arrival
of quadrant 3's first word and to lane 3's start. On release 1.4 as first
declared, ``rate_unequal`` seed 25 at 1,000 MHz:

.. code-block:: text

   reservation to quadrant 3's first word: mean 136.4, most 153 cycles
   reservation to lane 3's start: mean 180.9, least 145 cycles
   margin at lane 3's start: least 7 cycles
     tile reserved at 10868: word after 138, lane 3 start after 145
   cycle   fetch     fits  ring words  arrived unread  lane 3 start  holds
    10830  wait         0          89              24                0
    10867  wait         1          69              26                0
    10868  reserve      1          69              27                0
    10872  describe     0         100              28                0
    11013  describe     0          96              17           yes  8

The fetch unit waited 37 cycles to reserve that tile with 89 of the 128
ring words in use and a 32-word tile to place, so the ring words were not
what it waited for. It waited for the extent queue: a tile needs an extent
for each chunk round, and four ``rate_unequal`` tiles with long quadrants
need up to 20, plus header lines, against 16 entries. The tile's lead fell
to 145 cycles, and its quadrant 3 word came seven cycles before lane 3's
start, too late for the parser. Lane 3 held one cycle at 11,013.

The fix
-------

The extent queue has 24 entries, the most that the lane queues let live at
once (four tiles of five rounds and four header lines). Sizes were tried on
``rate_unequal`` at 1,000 MHz before the review:

==========  ==================  ===========================
Entries     Seeds that fall     Least margin at lane 3's
            short               start
==========  ==================  ===========================
16          25, 33, 42, 48, 50  6 cycles
            (of 20 to 50)
20          none of 1 to 64     42 cycles
24          none of 1 to 64     42 cycles
32          none of 1 to 64     42 cycles
==========  ==================  ===========================

At 20 and more the lane queues bound the lead, not the extents. With 24 the
same seed reads:

.. code-block:: text

   reservation to quadrant 3's first word: mean 136.2, most 140 cycles
   reservation to lane 3's start: mean 182.0, least 182 cycles
   margin at lane 3's start: least 42 cycles

Every tile is now reserved 182 cycles ahead of lane 3's start. The review
(W7 to W12) added an assertion on the pointers' range and the scoping of
the claim to the specification's latency. Synthesis at the grade's
constraints gives 7,767.4 um2 of cells, 132 um2 more than before, and the
fetch unit 982.3 um2.

Tests and faults
----------------

The extra bench of ``fbcd_1_4`` adds ``rate_unequal`` with seed 25 at
1,000 MHz. It fails on release 1.4 as first declared (3,999.9 Mpixel/s) and
passes on the new RTL in the project's simulator and under Verilator. Two
planted faults of the wrap, a head pointer that does not wrap and a tail
that wraps one entry early, each fail 12 of 12 runs of the locked bench,
on the timeout and on the fetch unit's ``release_behind_writes``
assertion, where the RTL passes 12 of 12. The fault patches of the first
change were made again against the new patch text, and all six faults of
release 1.4 apply.

The whole bench list, 12 runs of the locked bench and 11 of the extra bench,
passes at 1.0 ns and at 1.176 ns in the project's simulator, 46 of 46.
``signoff run --only lock,design,bench``, each with its own ``--out``,
passes on ``fbcd``, ``fbcd_1_1``, ``fbcd_compact``, ``fbcd_1000`` and
``fbcd_1_4``, with the bench figures unchanged (3,400 and 3,400 Mpixel/s for
releases 1.0 to 1.2, 4,000 and 4,000 for 1.3 and 1.4).

Acceptance
----------

On the final RTL the rate runner ran the four tests at every clock from 850
to 1,000 MHz in 10 MHz steps with seeds 1 to 32
(``runs/grade/accept_1_4_extents.tsv``), and at 850, 900, 950 and
1,000 MHz with seeds 1 to 64 (``runs/grade/accept_1_4_extents_64.tsv``), in
the project's simulator, and at the four clocks with seeds 1 to 16 under
Verilator (``runs/grade/accept_1_4_extents_verilator.tsv``). Every run of
all three holds four pixels a cycle, 2,048, 1,024 and 256 of them. Before
and after, least pixels a cycle over the seeds:

=================  ==============  ==============  ==============
Test               Release 1.3,    Release 1.4     Release 1.4
                   seeds 1 to 16   first, seeds    now, seeds 1
                   (run r28)       1 to 32 and     to 32 and 1
                                   1 to 64 (r29)   to 64
=================  ==============  ==============  ==============
``rate_wide``      3.442           4.000           4.000
``rate_unequal``   3.548           3.9998 at       4.000
                                   1,000 MHz
``workload``       3.557           4.000           4.000
``wholetile``      3.527           4.000           4.000
Worst tile time    647 cycles      506 cycles      504 cycles
from allocation
to valid
=================  ==============  ==============  ==============

Memory latency, seeds 1 to 16 (``runs/grade/latency_1_4_extents.tsv``),
least pixels a cycle and the seeds short, against release 1.4 as first
declared (run r29):

=========  ========  ==================  ==================  ==================  ==================
clk (MHz)  Latency   ``rate_wide``       ``rate_unequal``    workload            wholetile
=========  ========  ==================  ==================  ==================  ==================
850        100 ns    4.000               4.000               4.000               4.000
850        120 ns    4.000               4.000               4.000               4.000
850        140 ns    4.000               4.000 (was 3.9920,  4.000               4.000
                                         16 short)
850        160 ns    3.9965, 16 short    3.9976, 16 short    3.9997, 1 short     3.9821, 14 short
1000       100 ns    4.000               4.000               4.000               4.000
1000       120 ns    4.000               4.000 (was 3.9856,  4.000               4.000
                                         16 short)
1000       140 ns    3.8302, 16 short    3.8970, 16 short    3.9248, 16 short    3.8438, 16 short
1000       160 ns    3.5656, 16 short    3.6140, 16 short    3.6362, 16 short    3.5760, 16 short
=========  ========  ==================  ==================  ==================  ==================

Every test holds at 60 and 80 ns at both clocks. At 1,000 MHz release 1.4
now holds all four tests up to 120 ns, where releases 1.3 (run r28) and 1.4
as first declared held up to 100 ns, and at 850 MHz up to 140 ns (120 ns
before). Only ``rate_unequal`` gains, since only its tiles ran out of
extents. Beyond these latencies the lane queues and the ring words bound
the lead, as review case W7 says.

Held-out seeds
--------------

Seeds 65 to 128 were run once, after the RTL was final and after every
table above, at 850, 900, 950 and 1,000 MHz
(``runs/grade/held_out_1_4_extents.tsv``). Every run of the four tests
holds four pixels a cycle, 1,024 of 1,024, with the worst tile at 504
cycles from allocation to valid. On release 1.4 as first declared the same
seeds left ``rate_unequal`` short at 1,000 MHz in 14 of 64 (run r29).

Not run or unchecked
--------------------

* The margin at lane 3's start in the runner's tables (``least_fourth_slack``)
  reads negative at some clocks of ``rate_unequal`` and at 960 and 990 MHz
  for other tests. The runner matches lane 3's starts to reservations from
  the probe's job-start marks, which release 1.4 also gives for rounds that
  lane 3 runs empty (run r29), so a mark is matched to the wrong tile. Those
  runs have no held cycle, and the verdicts and rates are not affected.
* The tables name work copies of the RTL and of the grade bench, with the
  RTL and bench of commit a8ae998. The size trial and the consecutive-read
  copy were not committed.
* Five lanes were not built, so the wait that W9 describes was not seen.
