r22: choosing a faster core grade
=================================

The next release is to be a faster core speed grade of release 1.2: the same
function, closed at a core clock above 850 MHz. This run measures, on 1.2's
design (release 1.1's patched RTL in the compact floorplan), how the decode
rate and the timing behave as the core clock rises with the fabric clock held
at 600 MHz, and recommends the grade. It is a study, not a release. Nothing of
releases 1.0, 1.1 and 1.2 was rebuilt or changed: every study build stands in
a folder of its own under ``build/grade``, and the routed 1.2 database was
only read. The work was done at commits 1a28568 to e4a83b8 with 4 or 8
threads a run.

The bench first had to measure its rates at the core clock that it
simulates. It now counts its two figures and their bound of four pixels a
cycle at 1000 / ``+period_ns`` rounded to a whole MHz, and keeps the two
clocks from sharing a time step at any period (testbench document, "Other
core periods"). At 1.176 ns every run of both releases prints exactly what it
printed before, and sign-off's lock, design and bench checks pass on all
three configurations with their recorded figures (3,400 and 3,400). The whole
list passes at 1.111 ns (900 MHz) for both releases in both simulators. At
1.0 ns the ten runs that do not measure a rate pass, and ``workload`` and
``wholetile`` fail on the bound, because the design does not reach four
pixels a cycle there; the cause is below. The bench's bound was seen to fail
on a core clock that the fabric cannot feed (checks seen to fail).

Rate against the core clock
---------------------------

``runs/grade/rates.py`` runs the workload and the whole-tile runs on the
patched RTL at each clock, with a probe (``runs/grade/rate_probe.sv``) bound
into the design that only reads its signals. It writes
``runs/grade/rates.tsv`` and ``runs/grade/summary.rst``, which hold every
column below and more. The bench keeps its 100 ns memory latency and 2:1
payloads, and seed 1 was run.

=========  =========================  ==================  ==================  ============
clk (MHz)  Workload Mpixel/s (px/cy)  Whole-tile          R beats (workload)  Need at 2:1
=========  =========================  ==================  ==================  ============
850        3,400.0 (4.000)            3,400.0 (4.000)     71.9%               6.91 GB/s
900        3,600.0 (4.000)            3,600.0 (4.000)     76.1%               7.31 GB/s
950        3,792.7 (3.992)            3,796.3 (3.996)     80.2%               7.72 GB/s
1,000      3,943.4 (3.943)            3,957.5 (3.957)     83.4%               8.13 GB/s
1,050      4,081.2 (3.887)            4,096.0 (3.901)     86.4%               8.53 GB/s
1,100      3,868.9 (3.517)            3,716.3 (3.378)     81.8%               8.94 GB/s
=========  =========================  ==================  ==================  ============

The last column is the specification's own budget at each clock: 8 bytes of
payload a core cycle at 2:1 and 64 bytes of header lines for every eight
tiles, against 9.6 GB/s of AXI (6.8 GB/s of payload at 850 MHz, 8.8 GB/s at
1,100). At 1,100 MHz the whole-tile window was not steady by the bench's own
test. Two more clocks put the edge between 905 MHz, where both runs give
exactly four pixels a cycle, and 910 MHz, where the workload loses two cycles
in its window.

The fabric is not what stops the rate. The R channel is busy at most 87% of
the ``aclk`` cycles, and about 1.5 staging words are in the crossing on
average. The loss from 950 MHz is in lane 3, which decodes the fourth
quadrant of each tile, the last one fetched (more than 98% of the lanes'
waiting cycles). The first word of that quadrant arrives about 160 ns after
the tile is given its staging space, at every clock: 100 ns of memory, the
tile's first 24 beats at 600 MHz and about 11 ns of command and pointer
crossings. The time that the ring gives it is fixed in core cycles instead,
about 182 cycles from the reservation to the round in which lane 3 starts,
less any wait for room, and jobs wait for room 10 to 12% of the cycles,
mostly just after a header line has taken its four words. The least margin
of any tile falls from 13 cycles at 850 MHz to 9, 2, -4, -5 and -6 cycles at
900 to 1,100 MHz. At 1,100 MHz a second loss joins it: with the command FIFO
full in over half the cycles, the header cache's line fetched ahead is
withdrawn whenever a new allocation arrives, 24 of 72 header lines are then
fetched on demand, and the lanes sit idle 3.7% of the time.

The request queue and the read requests outstanding are not the cause. The
bursts in flight sit at the command FIFO's limit of eight for 51% of the
``aclk`` cycles already at 850 MHz, and a what-if copy with 16 or 32 entries
gave the same cycle counts at 950 and 1,000 MHz. In whole-tile reads a tile
takes 286 cycles from allocation to valid while the rate holds, the queue's
288 entries less two, because the queue paces the tiles, and it grows only
once the rate falls (290 on average and 297 at most at 1,000 MHz). The
workload loses as much with the queue never above 30 entries.

Other bench seeds
-----------------

The figures above are for seed 1, the seed that sign-off's bench list runs.
The seed changes the widths and residuals inside each tile but not the
tiles' lengths. ``rates.py --seeds 1-64`` runs both tests with 64 seeds at
13 clocks and writes ``runs/grade/seeds.tsv``. A run is short when the bench
fails its bound, which takes one cycle more than four pixels a cycle allow
in the window (36,864 cycles for the workload, 5,120 for whole tiles). The
lanes' hold cycles are split by what the held lane waited for. Either one of
its staging reads was refused in the ten cycles before because the word had
not yet been written, or every word it wanted was in staging and it was in
the first eight cycles of its job.

=========  ===================  ===================  ==========  ==========
clk (MHz)  Workload short       Whole-tile short     Holds, not  Holds, job
           (most cycles lost)   (most cycles lost)   arrived     start
=========  ===================  ===================  ==========  ==========
850        2 of 64 (3)          1 of 64 (2)          0           6
860        6 of 64 (3)          1 of 64 (2)          0           10
870        17 of 64 (2)         0 of 64              0           21
875        13 of 64 (2)         0 of 64              0           14
880        10 of 64 (3)         1 of 64 (2)          0           17
885        9 of 64 (2)          2 of 64 (5)          1           16
890        17 of 64 (2)         3 of 64 (2)          7           20
895        22 of 64 (4)         6 of 64 (2)          16          23
900        31 of 64 (5)         6 of 64 (2)          34          25
905        36 of 64 (4)         7 of 64 (3)          42          27
910        55 of 64 (7)         9 of 64 (4)          100         63
950        64 of 64 (124)       64 of 64 (23)        6,165       211
1,000      64 of 64 (622)       64 of 64 (97)        39,611      249
=========  ===================  ===================  ==========  ==========

The released clock is not free of it. At 850 MHz the workload with seeds 43
and 45 and the whole-tile run with seed 59 lose 2 or 3 cycles, and the bench
fails them (3,399.9 and 3,398.7 Mpixel/s with ``+seed=43`` and
``+seed=59``, also without the probe). Release 1.0's RTL loses the same
cycles at the same seeds (``runs/grade/seeds_1_0.tsv``), since the patch of
release 1.1 does not touch the lanes or the dispatcher. Sign-off did not see
it because its list runs these two tests at seed 1.

At 850 MHz every hold comes 2 to 4 cycles after the held lane started a
job, with its words already in staging. The lane is waiting for the
dispatcher to read them. A lane sits out while its own read is pending and
while its last read settles, so it gets at most one read in three cycles and
holds at most four words, and a job whose first subblocks are wide can need
words faster than that just after its start. A probe with the dispatcher's
picks and the lanes' free room, run once and not committed, showed lane 3
given two reads in the nine cycles before the hold of seed 43. This is a
matter of cycles, not of the clock, and it only grows slowly with the clock
because the arrival times of the words shift against the rounds.

From 885 MHz the second kind of hold appears: the fourth quadrant's words
arrive too late, which is the cause traced above for seed 1. At 900 MHz it
is 34 of the 59 hold cycles, and from 950 MHz nearly all.

So with the RTL as it is no clock holds four pixels a cycle for every seed,
850 MHz included, and the losses stay at most 5 cycles in a window (0.014%)
up to 905 MHz, then rise to 7 at 910 MHz and 124 at 950 MHz. Two RTL
changes would remove the job-start holds, neither tried: let a lane in the
first cycles of a job take reads in consecutive cycles, or read the first
two words of the next job before its round starts (two more words in each
lane's buffer, about 256 flops a lane).

Timing of release 1.2 as routed
-------------------------------

``make -f Makefile -f runs/grade/grade.mk grade`` times the final DEF of
release 1.2 in OpenROAD, as sign-off does, with sign-off's SS parasitics,
the SS libraries and the functional constraints with only the core period
changed (``constraints/fbcd_func_N.sdc``). At 1,176 ps it reads +75.8 ps, as
sign-off did in run r21. ``runs/grade/sta_summary.txt`` has every table,
with the router's own timer beside it, and ``runs/grade/units_952.rpt`` the
worst path of each unit in full.

==========  ========  ==============  =========  =========  ====================
Period      clk WNS   clk TNS         Failing    aclk WNS   Filter inputs (470)
==========  ========  ==============  =========  =========  ====================
1,176 ps    +75.8     0               0          +378.5     +181.2
1,111 ps    +10.8     0               0          +378.5     +116.2
1,053 ps    -47.2     -445.5          34         +378.5     +58.2
1,000 ps    -100.2    -4,207.3        124        +378.5     +5.2
952 ps      -148.2    -17,904.1       511        +378.5     -42.8 (79 failing)
==========  ========  ==============  =========  =========  ====================

Every failing endpoint is a register-to-register path inside ``clk``, except
the 79 inputs at 952 ps. Hold at FF on sign-off's FF parasitics does not move
with the period: +16.3 ps for ``clk`` and +18.9 ps for ``aclk`` at 1,176,
1,111 and 1,000 ps, which is sign-off's +16.3 ps of run r21
(``runs/grade/hold_ff.txt``). No path through a macro fails (+76.3 ps at 952
ps, estimates on the typical views), hold stays at +49.1 ps for ``clk`` and
+60.5 ps for ``aclk`` at SS, the reconstruction loop keeps +500.7 ps at 952
ps, and the crossing bounds, which follow the period, keep over 300 ps.
The failing endpoints by unit at 1,000 and 952 ps, as count, worst slack and
TNS in ps, or the worst slack where none fails:

==============================  ====================  ======================
Unit                            1,000 ps              952 ps
==============================  ====================  ======================
lane unpack                     12, -100.2, -506.8    50, -148.2, -1,709.2
reconstruction                  97, -87.4, -3,493.7   298, -135.4, -12,395.1
dispatcher                      2, -10.6, -15.9       8, -58.6, -184.5
header cache                    3, -35.2, -64.2       4, -83.2, -230.8
request queue and head          0 (+25.0)             4, -23.0, -45.7
request unit, rest              9, -24.9, -118.9      120, -72.9, -2,728.2
tile buffer                     0 (+124.3)            0 (+76.3)
fetch and crossing              1, -7.8, -7.8         27, -55.8, -610.6
configuration                   0 (+226.2)            0 (+178.2)
==============================  ====================  ======================

The port paths were timed twice: at the specification's budgets, 470 ps in
and 530 ps out at every period, and at budgets that keep the share of the
period that these take at 1,176 ps (40% and 45%). Outputs pass under both
rules at every period (+106.2 ps at 952 ps). Inputs fail only at 952 ps and
only under the fixed budget, all from ``tex_ready`` into the request unit's
387 spare registers, which it shifts.

The grade should carry the specification's budgets in picoseconds. They are
the specification's targets, and a share of a shorter period would hand the
block more time and the texture filter less, which is the integrator's
decision, not ours. The filter's output paths are registers, wires and
buffers whose delay does not shrink with the clock. At 900 MHz the
specification's 470 ps leaves the block +116.2 ps on its inputs as routed
today.

Trial layouts
-------------

``make RELEASE=compact GRADE_MHZ=N grade-trial`` synthesizes the patched
sources again under the grade's own constraints file, with SLVT cells free
(synthesis and every repair may use them), and lays the netlist out in
release 1.2's floorplan through placement repair, the clock tree and global
routing with repair (``flow/grade.mk``, ``flow/grade_trial.tcl``).
``RELEASE=1.1`` takes release 1.1's outline and floorplan instead. The
1,000 MHz trial came out with no failing endpoint, so no 950 MHz trial was
needed, and the trial was repeated at 900, 1,050 and 1,100 MHz to find where
timing, rather than the rate, would stop the grade. Figures are the flow's,
at SS after repair on the global routes, with the implementation
constraints, which also hold the decoder loop to 500 ps. The repair stops
once every path has its 20 ps of setup margin, so the slack after it says
that the grade closes, not by how much.

======================  =========  =========  =========  =========  =========  =========
Trial                   900        1,000      1,050      1,100      900 (1.1)  1,100 (1.1)
======================  =========  =========  =========  =========  =========  =========
Utilization at plan     64.7%      64.9%      65.0%      65.1%      49.9%      50.2%
clk WNS outside loop    +37.3      +26.0      +22.9      +31.4      +29.1      +1.4
Loop against 500 ps     +30.8      +34.4      +25.3      +32.1      +29.8      +35.0
Failing endpoints       0          0          0          0          0          0
Hold WNS at FF          +22.0      +22.0      +22.0      +22.0      +22.0      +22.0
Cell area (um2)         8,979      9,043      9,068      9,126      8,973      9,157
SLVT share              7.0%       9.3%       8.2%       9.4%       5.9%       7.3%
Placed density          67.7%      68.1%      68.3%      68.8%      51.9%      52.9%
Overflow                0          0          0          0          0          0
Insertion at SS         296.5      300.9      306.2      305.4      326.8      327.6
Skew at SS, derated     68.4       66.5       75.3       74.2       78.7       73.5
======================  =========  =========  =========  =========  =========  =========

Placed density is cells over the core that the macros and their halos leave,
against the compact floorplan's ceiling of 75%. Overflow is zero in every
trial. Between 7 and 121 gcell edges are over the adjusted capacity, all
with free tracks; in the 1,000 MHz trial they lie in the channel west of the
first bank column and at the ends of the queue block, as in release 1.2.
Release 1.2 itself read +34.0 ps, 5.7% SLVT, 9,032 um2, 303.3 ps and 73.3 ps
at the same point of its flow.

.. image:: ../doc/figures/grade_1000_cells.png
   :width: 100%

*The 1,000 MHz trial at global routing (commit c7198a1): placed cells, with
the registers of the clk endpoints within 50 ps of failing highlighted. None
fails. Most are decoder-loop registers against their 500 ps bound, in the
lanes south and east of the bank columns; the unpackers' ``next_error``
registers are the only ones that the period bounds.*

.. image:: ../doc/figures/grade_1000_congestion.png
   :width: 100%

*Congestion of the same trial at global routing: the gcells over the
adjusted capacity, all with free tracks.*

The 900 and 1,100 MHz trials were also taken through detailed routing and
the ECO stage (``make RELEASE=compact GRADE_MHZ=N eco``), with no DRC and no
antenna violation. On the routed 900 MHz trial, OpenROAD on the final DEF
with the flow's extraction reads +65.9 ps on ``clk`` at SS under the
functional constraints alone, the flow reads +17.3 ps of hold at FF, and the
own clock-tree check reads 273.2 ps of insertion and 64.7 ps of skew
(``make check-clock-tree`` on that database). The routed 1,100 MHz trial
reads 276.4 ps and 62.8 ps.

The sign-off command was then run on the routed 900 MHz trial with a
configuration of the trial (``runs/grade/fbcd_grade_900.toml``): release
1.2's, with the grade's constraints file, the trial's files and a copy of
the design file that states the 1,111 ps clock (``runs/grade/design_900.json``),
so that the bench, the gate-level simulation and the workload's power run at
900 MHz. A first run by groups failed power on its own configuration, whose
workload still ran at 1.176 ns against the mode's 1.111 ns. The whole run
that followed ends in SIGNOFF FAIL with 28 checks passed and one failed, the
record check, because runs/signoff.csv has no row for the trial: only a
release records its figures there, and the study records none. The faults
of release 1.1 were not listed, so that check had nothing to judge.

::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  ERROR record       runs/signoff.csv has no row for fbcd_grade_900
  SIGNOFF FAIL fbcd_grade_900 (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_decode_mpixel_per_s=3600 bench_wholetile_mpixel_per_s=3600
    cell_area_um2=8978.7 power_mw=118.06 period_ns=1.111
    setup_slack_ns=0.065896 hold_slack_ns=0.017342

.. image:: ../doc/figures/grade_900_cells.png
   :width: 100%

*The 900 MHz trial at global routing (commit c7198a1), marked the same way.*

RTL changes by unit
-------------------

No path fails in any trial, from 900 to 1,100 MHz, so no unit needs an RTL
change for timing at any of these grades. The units whose paths fail when
release 1.2's own database is only retimed hold the least margin in the
trials too: the unpacker (``next_error`` at +26.0 ps at 1,000 MHz), the
reconstruction and, in release 1.1's outline, the request unit's input
paths (``req_kind`` into ``req_ready``, +1.4 ps at 1,100 MHz). These are the
changes at the cause, should a grade need the margin. None changes the format, the order
of returns or the reference model's output, and none costs rate, because
each moves work into a cycle in which the lanes or the request unit do not
wait on it. The flop counts are estimates from the widths in the RTL; none
of these changes was made or simulated.

=================  ====================================  =================================================  ==================================
Unit               Path at 952 ps on 1.2                 Change                                             Cost
=================  ====================================  =================================================  ==================================
Lane unpack        ``parse_pos`` to ``next_error``       Sum the width codes as the code word is written,   About 40 flops for four lanes; the
                   (-148.2, 23 levels)                   and compare with the length a cycle later, since   error is known one cycle later,
                                                         ``next_error`` is read only when a job is taken    before the job is taken
Lane unpack        ``read_pos`` to ``word_space``,       Form the next pixel's bit end a cycle ahead and    About 120 flops; no latency
                   ``words_left`` (-76.0)                keep the words in hand as a register
Reconstruction     ``residual_read`` to ``ahead_above``  Register the head of the residual buffer (or the   About 160 flops; one cycle more
                   (-135.4, 21 levels)                   dequantized step); the one-cycle loop is           from a job's start to its first
                                                         untouched                                          pixel, which the queue hides
Request unit       ``tex_ready`` to 387 spare registers  Keep the spares in a circular buffer in which      Fewer cells than the shifter; no
                   (-42.8, port)                         ``tex_ready`` moves a pointer                      latency
Request unit       ``last_alloc`` to ``count`` (-72.9)   Hold the next free slot in a register              A few flops
Header cache       ``alloc_rptr`` to ``look_valid``      Register the head of the allocation FIFO           About 24 flops; one cycle on a
                   (-83.2)                                                                                  lookup, which runs ahead
Dispatcher         ``track_head_q`` to                   Keep a registered flag that the head tile is       A few flops; no latency
                   ``track_count_q`` (-58.6)             complete, and arbitrate on registered lane keys
Fetch              ``tile_triple_q``, address step, fit  Form each a cycle ahead, at job take               About 80 flops; one cycle on a
                   check (-55.8)                                                                            command, which runs ahead
=================  ====================================  =================================================  ==================================

The rate is another matter. Above 905 MHz it needs the staging ring to let
the fetch run further ahead of lane 3, or the fourth quadrant to arrive
sooner. A what-if copy of the RTL with a 256-word ring held four pixels a
cycle to 1,000 MHz, and with a 16-entry command FIFO as well to 1,050 MHz
(3.994 at 1,100). Those copies were only simulated and are not in the
project. A 256-word ring needs staging macros beyond the two 128x64 macros
that the requirements name, so it is a change of the requirements, not of
the RTL alone. Within the two macros the candidates are to keep header lines
out of the ring (the waits for room cluster after them), to fetch each
quadrant's first beats ahead of the rest, and to stop withdrawing the header
line fetched ahead. None of these was tried.

Recommended grade
-----------------

We recommend a core clock of **900 MHz** (1,111 ps), with the fabric at
600 MHz and every other budget as the specification's.

* Rate: at seed 1, which sign-off's bench list runs, both runs hold exactly
  four pixels a cycle at 900 MHz (3,600.0 Mpixel/s) with the RTL as it is,
  and the whole bench list passes there in both simulators. The edge lies
  between 905 and 910 MHz. Over 64 seeds, 37 of the 128 runs at 900 MHz
  fall short by at most 5 cycles, against 3 of 128 by at most 3 cycles at
  850 MHz, and holds for words that have not arrived start at 885 MHz. A
  grade that must hold four pixels a cycle for every seed needs the
  dispatcher change at any clock, and the fetch changes as well above
  880 MHz, so 880 MHz would then be the choice. At 950 MHz and above four
  pixels a cycle needs the fetch changes above, one of which changes the
  requirements' macros.
* Timing: release 1.2's routed database already meets 1,111 ps at SS by
  +10.8 ps on sign-off's parasitics, with hold and the clock tree unchanged.
  A layout from synthesis at 900 MHz (the trial) passes every check of a
  whole sign-off run but the record, with +65.9 ps of setup, +17.3 ps of
  hold at FF,
  118.1 mW and 1.18% of IR drop, 7.0% SLVT, 67.7% placed density against the
  75% ceiling, and 273.2 ps of insertion and 64.7 ps of skew by the own
  check. No RTL change is needed for timing. The grade should be laid out
  from synthesis at its own constraints, as the trial was, for the margin.
* The compact outline suits the grade better than release 1.1's. At 900 MHz
  the trial in 1.1's outline reads 326.8 ps of insertion and 78.7 ps of
  skew with derates, 1.3 ps from the 80 ps limit, against 296.5 ps and
  68.4 ps in the compact, because the compact's spine is a tap shorter. The
  input paths also lose more in the larger outline: at 1,100 MHz the worst
  (``req_kind`` into the ``req_ready`` register) keeps +1.4 ps there,
  against +33.3 ps for the worst port path of the compact. The larger
  outline buys only density, which the compact does not need (67.7% against
  the 75% ceiling). Insertion and skew decide it.

What was not run or is open
---------------------------

* Sign-off was run on the 900 MHz trial only. Its record check fails for
  want of a recorded row, and the faults of release 1.1 were not listed.
  The other trials' figures are the flow's and OpenROAD's on the flow's
  extraction.
* Release 1.2 was retimed for hold at SS and FF only. TT and the shift
  mode, whose clocks run at 100 MHz whatever the grade, were not timed at
  the new periods.
* Each trial is one placement. The rate study ran 64 seeds, all with 2:1
  payloads and 100 ns of memory latency. The causes of the holds are
  classed from the probe's fields, and a hold is traced cycle by cycle in
  one case only (seed 43 at 850 MHz).
* At 850 MHz releases 1.0 to 1.2 fall short of four pixels a cycle by 2 or
  3 cycles with bench seeds 43 and 45 (workload) and 59 (whole tiles).
  Sign-off's bench list runs seed 1 and passes.
* The bench's whole list at 1.0 ns fails in ``workload`` and ``wholetile``
  on the design's rate, as described above.
* The router's timer reads the filter outputs 28.6 ps worse than OpenROAD's
  at every period. The output budget counts from a reference register near
  the mean clock arrival, and the two timers take a different arrival of it
  on the capture side. OpenROAD, which sign-off runs, takes its late
  arrival (268.9 ps at SS) with no reconvergence credit. The router's timer
  takes its early arrival (229.9 ps) with 10.4 ps of credit. The two timers
  agree within 0.1 ps on every clock arrival, and the two reference
  registers that they pick differ by 1.3 ps, so only the reading differs.
  The early reading is the cautious one under OCV, and the filter outputs
  keep +301.7 ps under it at 1,176 ps and +77.7 ps at 952 ps, so no result
  of a release or of this study changes. The 30 more failing endpoints
  that the router's timer counts at 952 ps were not traced.
