Run r28: what makes release 1.3 fall short on stress tiles
==========================================================

Release 1.3 falls short of four pixels a cycle on stress tiles at some
clocks between 850 and 1,000 MHz (run r23). This run measures where, with
the rate runner on release 1.3's RTL, and traces one failing run cycle by
cycle to find what first pushes a tile past the eight tile-buffer slots'
512 cycles and why the state then keeps itself.

The trace
---------

``runs/grade/round_probe.sv``, bound into ``fbcd``, writes a line for every
core cycle from the end of the core reset: the dispatcher's round count and
advance, the lanes' hold requests, which lanes hold a job waiting to start
and which are decoding, the slot of each lane's job, each lane's free word
store, the dispatcher's word selection, refused reads, the staging ring's
reserved and unread words, the bursts in flight and the command FIFO's
count. It also writes each slot allocation (``a``) and each tile made valid
(``v``). ``runs/grade/read_rounds.py`` reads such a trace and lists, for
every tile, its allocation, its valid and the cycle and round at which each
lane started the tile's job, and marks a tile whose four jobs started in
different rounds as split. The run traced was ``rate_unequal`` with seed 1
at 950 MHz (3,456.1 Mpixel/s, 3.638 pixels a cycle), with the same test at
1,000 MHz (4,000.0) beside it. An excerpt is
``runs/grade/trace_1_3_950_seed1.txt``.

The first tile's jobs reach the lanes one a cycle, lane 0's first. At
950 MHz lane 0's round start fell in cycle 193, one cycle before its job
arrived, so lane 0 ran an empty round. Lanes 1 to 3 start two, four and six
cycles after lane 0, and their jobs had arrived by then, so they started
them:

.. code-block:: text

   # cycle round advance hold waiting active slots space ...
   c 193 0 1 0000 0000 0000 xxxx 5555 ...
   c 194 1 1 0000 0001 0000 xxxx 5555 ...
   c 195 2 1 0010 0011 0000 xxxx 5555 ...
   c 196 3 0 0010 0101 0010 xx0x 5555 ...

Tile 0 was thus split: its quadrants 1 to 3 were decoded in round 3 and its
quadrant 0 in round 4. From then on lane 0 was always one tile behind the
other lanes, because each lane takes the next job of its own queue, and
every one of the 768 tiles was split:

.. code-block:: text

   tile  slot  alloc  valid  alloc-to-valid  lane starts (cycle/round)
      0     0     11    455             444  0:387/4 1:196/3 2:320/3 3:325/3  split
      1     1     15    529             514  0:451/5 1:389/4 2:391/4 3:393/4  split
      2     2     19    601             582  0:515/6 1:453/5 2:455/5 3:457/5  split
   768 tiles; of those allocated after the first valid, alloc-to-valid 541 to 610 cycles, 760 over 512
   768 split tiles, the first tile 0 (valid at cycle 455)
   held cycles by lane 0 to 3: 0 1966 1340 1650

A split tile holds its slot for two decode rounds, so its time from
allocation to valid grows. At 1,000 MHz no tile was split and every tile
allocated after the first valid took exactly 504 cycles; at 950 MHz they
took 541 to 610. With eight slots a tile may take at most 512 cycles at
four pixels a cycle, so the slots, and through them the requests, limit the
rate. The state keeps itself because nothing brings lane 0 back into step:
lanes 1 to 3 always have the next tile's job queued when they start, and
they now need that tile's words a round earlier, so they hold while lane 0,
whose words came long before, never does. That is the split of held cycles
that run r23 saw, all in lanes 1 to 3.

Whether lane 0's first job misses its start by a cycle depends only on the
phase of the fetch's latency, in core cycles, against the free-running round
count, so a clock either falls into the state from its first tile or does
not. A run can also fall into it later, after any gap in which the lanes ran
empty.

A second, rarer loss showed in the sweep of the first fix below: with no
tile split, ``rate_unequal`` with seed 6 at 910 MHz held for one cycle
(36,865 cycles for the window instead of 36,864, 3,639.9 against the 3,640
Mpixel/s that the bench asks). At cycle 33,859 lane 3 held at the third
pixel of a job with wide top subblocks. Its store held one word of the job
when the job started, because a header line read had been given the read
port over lane 3's payload read at cycle 33,853 (the port then alternated
its priority), and a lane gets at most one read in three cycles. Release
1.3 shows the same held cycle on that seed.

The fix, which the specification's section on release 1.4 describes, is in
run r29.

The sweep
---------

The rate runner (``runs/grade/rates.py --stress``) ran the grade bench's
``rate_wide`` and ``rate_unequal`` and the main bench's ``workload`` and
``wholetile`` on release 1.3's RTL with seeds 1 to 16 at every clock from
850 to 1,000 MHz in 10 MHz steps, and in 5 MHz steps from 905 to 995 MHz,
since short clocks lie all over that band. The table is
``runs/grade/trigger_1_3.tsv``. Each cell gives the least pixels a cycle
over the 16 seeds and the seeds that fall short; 4.000 means that every
seed holds.

.. code-block:: text

   =========  ==================  ==============================  ==================  ==================
   clk (MHz)  ``rate_wide``       ``rate_unequal``                workload            wholetile
   =========  ==================  ==============================  ==================  ==================
   850        4.000               4.000                           4.000               4.000
   860        4.000               4.000                           4.000               4.000
   870        4.000               4.000                           4.000               4.000
   880        4.000               4.000                           4.000               4.000
   890        4.000               4.000                           4.000               4.000
   900        4.000               4.000                           4.000               4.000
   905        4.000               4.000                           4.000               4.000
   910        4.000               3.9999, seed 6                  4.000               4.000
   915        4.000               3.9999, seed 6                  4.000               4.000
   920        4.000               4.000                           4.000               4.000
   925        4.000               4.000                           4.000               4.000
   930        4.000               3.697, seed 4                   4.000               4.000
   935        4.000               4.000                           4.000               4.000
   940        4.000               3.644, 11 short                 4.000               4.000
   945        4.000               3.616, all short                4.000               4.000
   950        4.000               3.624, 11 short                 4.000               4.000
   955        4.000               3.592, all short                4.000               4.000
   960        3.515, all short    3.550, seeds 2, 7, 11, 13, 16   4.000               4.000
   965        3.517, all short    3.548, 15 short                 4.000               4.000
   970        4.000               3.560, all short                4.000               4.000
   975        4.000               4.000                           3.610, all short    3.580, all short
   980        4.000               4.000                           4.000               4.000
   985        3.442, all short    4.000                           3.571, all short    3.540, all short
   990        4.000               4.000                           3.557, all short    3.527, all short
   995        4.000               4.000                           3.562, all short    3.528, all short
   1000       4.000               4.000                           4.000               4.000
   =========  ==================  ==============================  ==================  ==================

The sweep finds more than run r23 did. ``rate_unequal`` falls short at 930
to 970 MHz except 935, ``rate_wide`` at 960, 965 and 985 MHz, and the main
bench's own ``workload`` and ``wholetile``, which every release runs at its
sign-off clock, fall short in every seed at 975 and at 985 to 995 MHz, by
about 11%. Every short run has tiles that live longer than 512 cycles from
allocation to valid (up to 647 in ``rate_unequal`` and 580 in ``workload``,
against 504 in the runs that hold). The pattern in clock is not smooth,
because it follows the phase of the fetch's latency against the round count,
as the trace shows. At 850 to 905, 920, 925, 980 and 1,000 MHz every run
holds. The 910 and 915 MHz cells are the one-cycle hold of seed 6 described
above.

Memory latency
--------------

With ``--latency`` the rate runner sets the memory latency of both benches'
AXI models (``runs/grade/rate_latency.sv``, which checks the first beat's
time against it). At 1,000 and 850 MHz it ran latencies of 60 to 160 ns in
20 ns steps with seeds 1 to 16 on release 1.2's RTL (the order check of the
grade bench off, since 1.2 fetches quadrants one after another) and on
release 1.3's. The sign-off benches keep their own 100 ns. Cells give the
least pixels a cycle and the number of seeds short.

Release 1.2 (``runs/grade/latency_1_2.tsv``):

=========  ========  ================  ================  ================  ================
clk (MHz)  Latency   ``rate_wide``     ``rate_unequal``  workload          wholetile
=========  ========  ================  ================  ================  ================
850        60 ns     3.9999, 2 short   3.9995, 5 short   4.000             4.000
850        80 ns     4.000             3.9983, 16 short  4.000             4.000
850        100 ns    4.000             3.973, 16 short   4.000             4.000
850        120 ns    3.986, 16 short   3.772, 16 short   3.979, 16 short   3.972, 16 short
850        140 ns    3.397, 16 short   2.717, 16 short   3.391, 16 short   3.256, 16 short
850        160 ns    3.031, 16 short   2.505, 16 short   3.024, 16 short   2.903, 16 short
1000       60 ns     4.000             3.9984, 16 short  4.000             4.000
1000       80 ns     4.000             3.961, 16 short   3.9997, 2 short   4.000
1000       100 ns    3.964, 16 short   2.992, 16 short   3.938, 16 short   3.928, 16 short
1000       120 ns    3.338, 16 short   2.675, 16 short   3.336, 16 short   3.201, 16 short
1000       140 ns    2.928, 16 short   2.410, 16 short   2.923, 16 short   2.807, 16 short
1000       160 ns    2.606, 16 short   2.213, 16 short   2.344, 16 short   2.337, 16 short
=========  ========  ================  ================  ================  ================

Release 1.3 (``runs/grade/latency_1_3.tsv``):

=========  ========  ================  ================  ================  ================
clk (MHz)  Latency   ``rate_wide``     ``rate_unequal``  workload          wholetile
=========  ========  ================  ================  ================  ================
850        60 ns     4.000             4.000             4.000             4.000
850        80 ns     4.000             4.000             4.000             4.000
850        100 ns    4.000             4.000             4.000             4.000
850        120 ns    3.498, 16 short   4.000             3.584, 16 short   3.547, 16 short
850        140 ns    4.000             3.9920, 16 short  4.000             4.000
850        160 ns    3.9972, 16 short  3.958, 16 short   4.000             4.000
1000       60 ns     4.000             4.000             4.000             4.000
1000       80 ns     4.000             4.000             4.000             4.000
1000       100 ns    4.000             4.000             4.000             4.000
1000       120 ns    4.000             3.986, 16 short   4.000             4.000
1000       140 ns    3.830, 16 short   3.877, 16 short   3.939, 16 short   3.854, 16 short
1000       160 ns    2.701, 16 short   2.692, 16 short   3.634, 16 short   3.589, 16 short
=========  ========  ================  ================  ================  ================

At 1,000 MHz release 1.3 holds four pixels a cycle on all four tests up to
100 ns. Release 1.2, which is not sold for 1,000 MHz, holds ``workload``
and ``wholetile`` there up to 60 ns and ``rate_unequal`` at no latency. At 850 MHz release 1.3 holds up to 100 ns, but at 120 ns every
seed of ``rate_wide``, ``workload`` and ``wholetile`` falls short and at 140
ns they hold again, which is the split of the trace at another phase: a
longer latency moves the first job's arrival against the round count just
as a clock does.
