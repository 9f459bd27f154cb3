FBCD releases
=============

Every release of FBCD builds on the one before it. Release 1.0 is the
frozen design of the specification, at an 850 MHz core clock in an outline
of 24,568 um2. Release 1.1 adds one configuration register to it as a
functional ECO on 1.0's routed database. Release 1.2 lays 1.1 out again in
an outline of 19,106 um2, and release 1.3 closes 1.2's outline at a
1,000 MHz core clock. Release 1.4 is 1.3 with its rate held at every clock
from 850 to 1,000 MHz and with spare cells for metal-only fixes. It was
declared twice, and its second declaration replaces the first. Release 1.5
adds the fence register to 1.4 as a metal-only ECO from those spare cells,
and release 1.6 makes every configuration packet wait for the fetch unit's
staging ring, as a second metal-only ECO on 1.5's routed database. Release
1.7 lays the grade out again in 1.4's outline, with 1.6's RTL and three
mends that did not fit in spare cells.

=======  =======  ===========  ==========  ==========================  =============================
Release  Commit   Release run  Record run  Rebuilt by                  Sign-off configuration
=======  =======  ===========  ==========  ==========================  =============================
1.0      a57e9ef  r14          r13         ``make signoff-1.0``        ``signoff/fbcd.toml``
1.1      bf795ea  r17          r16         ``make signoff``            ``signoff/fbcd_1_1.toml``
1.2      bacd62e  r21          r20         ``make signoff-compact``    ``signoff/fbcd_compact.toml``
1.3      71e5e19  r26          r25         ``make signoff-1000``       ``signoff/fbcd_1000.toml``
1.4      410e7b3  r36          r35         ``make signoff-1.4``        ``signoff/fbcd_1_4.toml``
1.5      6e1ae86  r39          r38         ``make signoff-1.5`` at     ``signoff/fbcd_1_5.toml``
                                           b5d22fd
1.6      b5d22fd  r42          r41         ``make signoff-1.6`` at     ``signoff/fbcd_1_6.toml``
                                           b5d22fd
1.7      217947b  r46          r45         ``make signoff-1.7``        ``signoff/fbcd_1_7.toml``
=======  =======  ===========  ==========  ==========================  =============================

A release is signed off only when the installed ``signoff`` command ends in
SIGNOFF PASS on a clean clone of the release commit under the release bars
(``SIGNOFF_FLAGS="--release"``). The record run before it
(``SIGNOFF_FLAGS="--record"``) writes the figures that the record check of
later runs compares against. The targets and the measured figures of
release 1.0 and the last three releases are in the README's targets table,
with each target's limit. Those of releases 1.1 to 1.4 are below, from their
release runs, and the runs are recorded in ``runs/``. The ECO stages of
releases 1.5 and 1.6 left the build with release 1.7, so their targets run
at release 1.6's commit b5d22fd.

=================================  ================  ================  ================  ================
Target                             Release 1.1       Release 1.2       Release 1.3       Release 1.4
                                   (run r17)         (run r21)         (run r26)         (run r36)
=================================  ================  ================  ================  ================
Core clock                         850 MHz           850 MHz           1,000 MHz         1,000 MHz
Setup at SS, extracted, 5% OCV     +63.8 ps func,    +75.8 ps func,    +60.1 ps func,    +49.4 ps func,
                                   +5,406 ps shift   +5,475 ps shift   +4,832 ps shift   +4,820 ps shift
Reconstruction loop                +726.8 ps at SS   +720.7 ps at SS   +546.7 ps at SS   +547.1 ps at SS
Hold at SS and FF                  +45.0 ps SS,      +49.1 ps SS,      +43.1 ps SS,      +41.3 ps SS,
                                   +14.7 ps FF       +16.3 ps FF       +18.1 ps FF       +18.3 ps FF
Core clock insertion (own check)   294.7 ps at SS    281.7 ps at SS    270.7 ps at SS    280.7 ps at SS
Core clock skew (own check)        69.8 ps at SS     70.3 ps at SS     64.8 ps at SS     68.6 ps at SS
                                   with derates      with derates      with derates      with derates
SLVT share                         4.62%             5.73%             8.08%             8.31%
Starting utilization               49.76% (1.0's     65.01%            67.15%            67.83%
                                   outline)
Routing and grid layers            M1 to M7          M1 to M7          M1 to M7          M1 to M7
No shape on M8, M9, V7, V8 in GDS  none (own check)  none (own check)  none (own check)  none (own check)
Static IR drop (estimate)          1.18% VDD,        1.10% VDD,        1.21% VDD,        1.19% VDD,
                                   1.21% VSS         1.08% VSS         1.20% VSS         1.30% VSS
Decode rate, sustained workload    3,400.0 Mpixel/s  3,400.0 Mpixel/s  4,000.0 Mpixel/s  4,000.0 Mpixel/s
Decode rate, whole-tile reads      3,400.0 Mpixel/s  3,400.0 Mpixel/s  4,000.0 Mpixel/s  4,000.0 Mpixel/s
Die area                           24,568 um2        19,106 um2        19,106 um2        19,106 um2
Full scan shift (own check)        8 chains pass;    8 chains pass;    8 chains pass;    8 chains pass;
                                   chain 2 1,828,    1,742 to 1,743    1,903 to 1,904    1,932 to 1,933
                                   chain 7 353       on clk, 353       on clk, 361       on clk, 361; 52
                                                                                         spare flops off
Stress tiles, 850 to 1,000 MHz     \-                \-                short at 930      holds at every
                                                                       to 995 MHz (r28)  clock, seeds 1
                                                                                         to 64 (r33)
ECO: start cells moved             0                 \-                \-                \-
ECO: cells added                   614               \-                \-                \-
ECO: cells removed, resized        \-                \-                \-                \-
=================================  ================  ================  ================  ================

Sign-off in every release
-------------------------

The points below hold for every release, because they come from the kit,
the macro models or the way the checks were set up.

Figures that rest on the macros' typical Liberty views (paths through the
macros, their power and their drop) are estimates. ASAP7 has no LVS deck
here, so sign-off traced metal to the cells' pins and took the macros as LEF
black boxes. The kit has no antenna rules either (see the run records).

The equivalence checks compare with ``scan_en`` at 0 only, and the crossing
check did not search the shift mode. The four-state check cannot see
X-optimism in an ``if``. A random two-state start of the simulator was tried
on 24 runs only, and the bench's list runs the random starts in Verilator.

Sign-off's RTL check rests a few compare points on 20,000 random cycles
rather than on a proof:

=============  ============================================================
Release        Compare points resting on random cycles
=============  ============================================================
1.0 and 1.1    one (``u_req.head[3]``)
1.2            three (``u_req.head[0]``, ``[7]`` and ``[8]``)
1.3            four (the unpackers' ``next_error``)
1.4            13 (``u_fetch.cmd_fifo_q[1]``, ``cmd_wptr_gray_q`` and 10 more;
               two, ``u_req.head[5]`` and ``[8]``, at 130edfc)
1.5            15 (``u_fetch.cmd_fifo_q[1]`` and 12 more)
1.6            14 (``u_fetch.alloc_q[2]``, ``u_fetch.ext_count_q[0]`` and
               ``[1]`` and 11 more)
=============  ============================================================

Release 1.2 has three such points against one in 1.1, with the same
synthesized netlist. The cause was not traced.

The IR solver drops a feed point without a message when its square holds no
M7 mesh node. To avoid that, each feed is written as five points (run r05).

Release 1.0
-----------

Release 1.0 is commit a57e9ef, signed off in run r14, with run r13 as its
record run. Its RTL is the locked ``rtl/``.

The RTL was frozen again at commit f9b3a5d, after the request lookahead
that review case S2 asked for (a 288-entry request queue with a head
register and a clock gate for each entry, and a header line fetched ahead).
The outline was derived again from the changed scan netlist at 50% starting
utilization and an aspect ratio of 3:2. The die is 191.97 x 127.98 um
(24,568 um2) and the core 187.65 x 123.66 um (23,205 um2). From the freeze
on, an RTL change needs a reason from a report, a review or a failing test.

The release came after four fixes of the hand-off (run r12). The assertions
now wait for the first reset, so the resets pass from a random start. The
loop's 500 ps bound moved to constraints that only synthesis and the layout
read. The Liberty models are written from sign-off's SPEF, and the flow's
view of hold was brought to sign-off's. None of the fixes changed the
synthesized netlist.

``make signoff-1.0`` rebuilds release 1.0 alone on ``signoff/fbcd.toml`` in
the same way as ``make signoff`` rebuilds release 1.1 (see below), and its
figures are those of run r14.

Open in release 1.0:

* The flow reads hold at FF up to 0.7 ps better than sign-off on the worst
  ``aclk`` path. The rest of the difference was traced to the extraction and
  to the input budgets' reference register, and fixed (run r12).
* The IR map picture of releases 1.0 and 1.1 is drawn from release 1.0's
  layout (run r10/r11).

Release 1.1
-----------

Release 1.1 is commit bf795ea, signed off in run r17, with run r16 as its
record run. It adds the configuration register AXI_ATTR (register 4), which
gives ARCACHE, ARPROT and ARQOS of every read.

Release 1.0 drives these signals with 0, which marks every read Device
Non-bufferable and Secure under the AMBA AXI protocol specification (the
sections on memory types and on access permissions). The L2 fabric may then
not allocate the lines that neighbouring tiles read again, and a GPU in the
Non-secure world has every read refused, so every tile would return
``tex_error``. AXI_ATTR resets to normal write-back cacheable, non-secure,
unprivileged data.

The change was made as a functional ECO on release 1.0's routed database
(run r15). 614 cells were added, and no cell of 1.0 moved, was removed or
was resized. The ECO's goals were 0 start cells moved and at most 1,206
cells added, twice the planned edit.

Release 1.1 keeps 1.0's RTL, constraints and layout scripts as they are.
Its RTL, reference model and testbench changes are the patches in ``eco/``,
which make applies to a copy in ``build/eco/src``. Its sign-off
configuration is ``signoff/fbcd_1_1.toml``. It has the same limits as 1.0,
a frozen table that keeps 1.0's ports, placement, pins, pin order and
outline, the ECO's goals and two planted faults of the change. Review row A1
and cases E1 to E5 of the design review give the fault, the review of the
change and what covers each case.

``make signoff`` builds release 1.1 in these steps:

#. It rebuilds release 1.0 from synthesis to its final routed database and
   GDS.
#. It patches and synthesizes the 1.1 copy and applies the functional ECO to
   1.0's database (``make functional-eco``).
#. It runs the sign-off command on ``signoff/fbcd_1_1.toml`` in both modes.
#. It writes the hand-off views (GDS, LEF, Liberty at three corners,
   netlist, SPEF and SDC) into ``build/views``, from the SPEF that sign-off
   timed at each corner.
#. It times the views under a parent against the block (``make
   views-check``), reports the reconstruction loop's slack against its
   one-cycle requirement (``make loop-slack``) and runs the project's own
   checks (``make checks``).

The IR figures of 1.1 are from its own sign-off, although its IR map
picture is release 1.0's (see above).

Open in release 1.1:

* In the first ECO trial, the timer of the editing session read 11 ``aclk``
  endpoints 678 ps short, where a fresh session of the same database reads
  +238.6 ps, as sign-off does. The cause was not traced. The ECO now times
  the edit in a session of its own (run r15).
* The claim that no burst of an older tile is still to be pushed when a
  barrier changes AXI_ATTR rests on an argument (specification, "Read
  attributes") and on an assertion in every bench run, not on a proof.

Release 1.2
-----------

Release 1.2 is commit bacd62e, signed off in run r21, with run r20 as its
record run. It is the compact derivative, for the eight copies of FBCD in a
GPU. Release 1.1's design, with its RTL unchanged, was laid out again from
synthesis in an outline derived at 65% starting utilization, a die of
169.29 x 112.86 um (19,106 um2) against 24,568 um2. The floorplan study
that chose its arrangement is run r18.

``make signoff-compact SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of
the release commit (run r21) ends in SIGNOFF PASS in both modes at SS, TT and
FF under the release bars, with the lock check and the record check
passing. The project's own checks and the views check pass as well. In the
same clone, ``make signoff-1.0`` and ``make signoff`` (1.1) again end in
SIGNOFF PASS, with their record checks passing against runs r13 and r16.

Release 1.2 keeps 1.1's RTL, patches, tests and sign-off configuration and
changes only the layout. Its settings (``flow/compact.mk``) take the place
of 1.0's for the outline, the halos, the request-queue block and the
placer's density. Its floorplan script (``flow/floorplan_compact.tcl``)
places the header tag above the east bank column and the ways against the
staging channel, and it is built in ``build/compact``. Its sign-off
configuration is ``signoff/fbcd_compact.toml``, with the compact limits
(release 1.0's and a goal of at most 19,600 um2 of die). The
specification's section "Compact floorplan" gives its width and height
budget, and review cases C1 to C4 give what covers each fault of its plan.
Release 1.2 has its own IR map (run r21).

.. image:: figures/routed_compact.png
   :alt: Routed FBCD release 1.2: request-queue block and tile buffer west, header tag above the east bank column, header ways north-east, staging macros east

*Routed cells of release 1.2, the compact derivative, from its release run
r21, with the request queue's entries and clock gates highlighted. The
wires are left out.*

``make signoff-compact`` builds release 1.2. It synthesizes the 1.1 copy and
lays it out in ``build/compact`` from the floorplan to GDS, with the
congestion map at global routing and a picture of the routed cells. It then
runs the sign-off command on ``signoff/fbcd_compact.toml``, writes the views
into ``build/compact/views``, checks them at a parent level, reports the
loop's slack and runs the project's own checks on the compact layout.
``make RELEASE=compact LAYOUT_DIR=build/compact/NAME compact-study`` with
other floorplan settings builds one arrangement of the floorplan study.

Open in release 1.2:

* Release 1.2 starts at 65% utilization, not at the requirements' 50%. The
  derivative was asked for as an area recovery of the released design, and
  its own utilization check holds it to 65% +- 1. Releases 1.0 and 1.1 keep
  the 50% outline.
* The floorplan study compared one placement of each arrangement, since the
  placer's result does not depend on a seed here. The skew of 1.2 (70.3 ps)
  leaves 9.7 ps to the 80 ps limit, about as much as 1.1.

Core grade study (run r22)
--------------------------

Run r22 is a study for a faster core grade. It is not a release and changed
no release.

For the study, the testbench takes its two rate figures from the core clock
that it simulates (1000 / ``+period_ns``, rounded to a whole MHz) and holds
the design to four pixels a cycle at that clock. At 1.176 ns it prints what
it printed before, so releases 1.0 to 1.2 and their recorded figures are
unchanged.

With the fabric at 600 MHz, the study found the following:

* The design holds four pixels a cycle up to 905 MHz at the bench's seed.
* Release 1.2 as routed meets 900 MHz by +10.8 ps.
* Trial layouts close timing in the compact outline up to 1,100 MHz.
* The 900 MHz trial passes every check of a whole sign-off run but the
  record, which has no row for a trial.

The study therefore recommends a 900 MHz grade in the compact outline.

The study has three parts:

* ``python3 runs/grade/rates.py`` runs the bench's rate runs at 850 to
  1,100 MHz with a probe bound into the design, and writes
  ``runs/grade/rates.tsv`` and ``summary.rst``. With ``--seeds 1-64 --jobs
  12`` and a list of clocks it writes the seed table ``runs/grade/seeds.tsv``.
* ``make -f Makefile -f runs/grade/grade.mk grade`` times release 1.2's
  routed database at the faster periods and writes
  ``runs/grade/sta_summary.txt``.
* ``make RELEASE=compact GRADE_MHZ=N grade-trial`` synthesizes the design
  under ``constraints/fbcd_func_N.sdc`` and lays it out in the compact
  floorplan through global routing in ``build/grade/N``. ``RELEASE=1.1``
  takes 1.1's outline, and ``eco`` in place of ``grade-trial`` routes the
  trial.

Open after the study:

* At a core period of 1.0 ns the bench's ``workload`` and ``wholetile`` runs
  fail on their bound. The design decodes 3.94 and 3.96 pixels a cycle there,
  because the staging ring does not let the fetch run far enough ahead of the
  fourth quadrant (run r22). The other ten runs pass, and the whole list
  passes at 1.111 ns (900 MHz).
* With bench seeds other than the list's, the design falls a few cycles
  short of four pixels a cycle. At 850 MHz the workload with seeds 43 and 45
  and the whole-tile run with seed 59 lose 2 or 3 cycles and fail the bench,
  in releases 1.0 to 1.2 alike. The cause is that a lane just after its job
  starts can need words faster than the dispatcher reads them for it. At
  900 MHz, 37 of 128 seeded runs lose up to 5 cycles (run r22). Sign-off's
  list runs these tests at seed 1, which passes.
* Sign-off's timer counts the filter output budget from the late clock
  arrival of its reference register, with no reconvergence credit. It
  therefore reads those outputs 28.6 ps better than the early reading that
  the router's timer takes (run r22). The outputs of release 1.2 keep
  +301.7 ps under the early reading.
* The 900 MHz trial is not signed off. Its whole sign-off run fails the
  record check, since a trial records no figures, and lists no faults. The
  other trials' figures are the flow's, one placement each, and the study's
  rate figures are all at 2:1 with 100 ns of memory latency.

Release 1.3
-----------

Release 1.3 is commit 71e5e19, signed off in run r26, with run r25 as its
record run. It is the 1,000 MHz core grade of release 1.2, for a faster
part. It keeps release 1.2's function, outline, pins and grid and is closed
at a 1.0 ns core clock, with the fabric still at 600 MHz.

``make signoff-1000 SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of the
release commit (run r26) ends in SIGNOFF PASS under the release bars (30
passed), with the lock and record checks passing. The project's own checks
(5 of 5) and the views check (within 0.61 ps) pass as well. In the same
clone, ``make signoff-1.0``, ``make signoff`` (1.1) and ``make
signoff-compact`` (1.2) again end in SIGNOFF PASS, with their record checks
passing against runs r13, r16 and r20.

The RTL change (``eco/rtl_1000.patch``, with the design file
``eco/design_1000.json``) fetches a tile's quadrants interleaved in
four-word chunks, frees command entries as the fabric takes them and reads
one word of each lane's next job ahead (run r23). Review cases G1 to G6
give what covers each fault of its plan. The design starts at 67.15%
utilization in 1.2's outline against the grade's ceiling of 68.5%, so the
part drops into 1.2's slot. Its layout is run r24, and the README's picture
shows its routed cells from run r25, with the fetch unit, the dispatcher,
the unpackers and the fabric side marked.

Both rate tests of release 1.3 hold four pixels a cycle at 850, 900, 950 and
1,000 MHz for bench seeds 1 to 64 and for the held-out seeds 65 to 128. In
simulation, 1.3 therefore removes the shortfall of releases 1.0 to 1.2 at
seeds 43, 45 and 59 (see the grade study above). On stress tiles of unequal
quadrant lengths it falls short at 940 to 960 MHz (see below).

``make signoff-1000`` builds release 1.3. It patches release 1.1's copy with
``eco/rtl_1000.patch`` into ``build/fbcd_1000/src``, synthesizes it at
``constraints/fbcd_func_1000.sdc`` and lays it out with release 1.2's
settings in ``build/fbcd_1000``. It then runs the sign-off command on
``signoff/fbcd_1000.toml`` and, as the other targets do, writes and checks
the views, reports the loop's slack and runs the project's own checks.
``make RELEASE=1000 grade-1000-picture`` draws the routed cells with the
changed units marked.

The grade's RTL is simulated with the rate runner of the grade study::

  python3 runs/grade/rates.py --design eco/design_1000.json \
      --sources grade-1000-sources --probe runs/grade/rate_probe_1000.sv \
      --interleaved

With ``--seeds`` the runner writes the seed tables
``runs/grade/seeds_1000.tsv`` and ``seeds_1000_held_out.tsv``, and with
``--stress`` it runs the grade bench's stress tiles into
``runs/grade/stress_1000.tsv``.

Open in release 1.3:

* Stress tiles and the workload (runs r23 and r28). Release 1.3 falls
  short of four pixels a cycle at many clocks between 850 and 1,000 MHz:
  ``rate_unequal`` at 930 and 940 to 970 MHz, ``rate_wide`` at 960, 965
  and 985 MHz, and the main bench's own ``workload`` and ``wholetile`` in
  every seed at 975 and 985 to 995 MHz, by about 11%. The cause, found in
  run r28, is a tile whose four jobs start in two rounds: when lane 0's
  first job misses lane 0's round start by a cycle, lanes 1 to 3 run ahead,
  every later tile is split in the same way, and tiles then outlive the
  eight tile-buffer slots' 512 cycles. Whether a run falls into that state
  depends on the phase of the memory latency against the round count, so
  it also happens at 850 MHz with a memory latency of 120 ns. At 850, 900
  and 1,000 MHz with the specification's 100 ns every run holds. Release
  1.4 fixes it.
* A one-cycle hold at a job start (run r28). With alternating priority at
  the staging read port, a header line read can refuse a lane's payload
  read at the start of a job with wide top subblocks, and the lane holds
  one cycle (``rate_unequal``, seed 6 at 910 and 915 MHz). Release 1.4
  gives payload reads the port first.
* The two simulators (run r27). The grade bench drew two random values in
  one call, whose arguments the project's simulator evaluates left to right
  and Verilator right to left, so ``rate_unequal`` saw other tiles under
  Verilator and gave 3,999.5 Mpixel/s at 1.0 ns. The bench now draws each
  value in a statement of its own. The design itself behaved the same in
  both simulators. The locked main testbench has the same pattern in about
  twenty places, so its runs see other stimulus in Verilator than in the
  project's simulator, each run still checking its own results.
* The rate probe cannot show a late word on release 1.3's RTL, since the
  dispatcher never asks for a word that has not arrived. Its hold causes
  therefore count late words as job-start holds.
* Release 1.3 reads one word of a lane's next job ahead where the plan named
  two. Six words held the same rates at every seed but put the starting
  utilization at 71.17% against the 68.5% ceiling (run r23).
* A mutant of release 1.3 (the first word's error bit read from the wrong
  place) survives the locked testbench. It is caught only by the grade's own
  ``error_next_job``, which counts while a grade is closed but not at a
  release. The main testbench, which is locked, would need that test.

Release 1.4
-----------

Release 1.4 is commit 410e7b3, signed off in run r36, with run r35 as its
record run. It is release 1.3 with three changes to the dispatcher, the
staging read port and the ring's extent queue, so that it holds four pixels
a cycle at every core clock from 850 to 1,000 MHz, and with 52 groups of
spare cells for metal-only fixes. Its function at the ports, outline, pins,
grid and feed points are release 1.3's, so it drops into 1.2's slot.

Release 1.4 was first declared at commit 130edfc (record run r31, release
run r32) with the first two changes only. That build still fell one to five
cycles short on tiles of unequal quadrant lengths at 1,000 MHz, and the
second declaration replaces it. A part taken from 130edfc behaves the same
at the ports, with the rate shortfall listed below.

``make signoff-1.4 SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of the
release commit (run r36) ends in SIGNOFF PASS under the release bars,
30 passed, with the lock and record checks passing. The project's own
checks (5 of 5) and the views check (within 0.56 ps) pass as well. In the
same clone, ``make signoff-1.0``, ``make signoff``
(1.1), ``make signoff-compact`` (1.2) and ``make signoff-1000`` (1.3) again
end in SIGNOFF PASS, with their record checks passing against runs r13,
r16, r20 and r25 (run r36).

The RTL change (``eco/rtl_1_4.patch`` on top of the grade's patch, with
the design file ``eco/design_1_4.json``) is in the specification's section
on release 1.4. Lanes 1 and up start a job only in a round in which lane 0
started one, so that a tile's four jobs always start in one round. Payload
reads win the staging read port, with header reads taking it after waiting
16 cycles. The extent queue has 24 entries instead of 16, so that the fetch
unit no longer waits for extents while the ring has room for a tile. Review
cases W1 to W12 give what covers each fault of the plan. The causes were
found in runs r28 and r33, and the changes were simulated in runs r29 and
r33. The spare cells are in the specification's section of that name.
Release 1.4 starts at 67.83% utilization against the grade's ceiling of
68.5%, and its layout is run r34. The README's picture shows its routed
cells with the dispatcher, the fetch unit and the spare groups marked.

In the rate runner (run r33), release 1.4 holds four pixels a cycle on
``rate_wide``, ``rate_unequal``, ``workload`` and ``wholetile`` at every
clock from 850 to 1,000 MHz in 10 MHz steps with seeds 1 to 32, and at 850,
900, 950 and 1,000 MHz with seeds 1 to 64, in the project's simulator, and
at those four clocks with seeds 1 to 16 under Verilator. Seeds 65 to 128, run once as held out, hold everywhere as well.
Its tiles take at most 504 cycles from allocation to valid, against 647 in
release 1.3 and the slots' 512. With seeds 1 to 16 it holds all four tests
up to a memory latency of 120 ns at 1,000 MHz, where release 1.3 holds up to
100 ns, and up to 140 ns at 850 MHz.

``make signoff-1.4`` builds release 1.4. It patches the grade's copy with
``eco/rtl_1_4.patch`` into ``build/fbcd_1_4/src``, synthesizes it at the
grade's constraints and lays it out with release 1.2's settings and the
spare cells in ``build/fbcd_1_4``, then runs the sign-off command on
``signoff/fbcd_1_4.toml``, the views and their check, the loop's slack and
the project's own checks. ``make RELEASE=1.4 release-1.4-picture`` draws
the routed cells with the changed units and the spare groups marked. The
rate runner simulates it with::

  python3 runs/grade/rates.py --design eco/design_1_4.json \
      --sources release-1.4-sources --probe runs/grade/rate_probe_1000.sv \
      --interleaved --stress

Open in release 1.4:

* Release 1.4 as first declared (130edfc) falls one or two cycles short on
  ``rate_unequal`` at 1,000 MHz in 7 of seeds 1 to 64, and by up to five
  cycles in 14 of the held-out seeds 65 to 128 (run r29). Its fetch unit
  waited for a 16-entry extent queue while the ring had room, so a tile's
  quadrant 3 arrived only six or seven cycles before lane 3's start (run
  r33). Run r29 put this down to the lane's read rate, which a trial with
  consecutive reads showed to be wrong. The second declaration does not
  have the shortfall.
* The rate runs on stress tiles are in the extra bench of ``fbcd_1_4``,
  which sign-off runs in every run but a release. The release itself rests
  on the locked bench and on the rate runner's tables (run r33).
* One mutant survived both declarations' sign-off: the top bit of the
  header wait counter inverted, which lets header reads win the port at
  once. The bench's port check saw it, but that check is bound into the
  lanes and the fetch unit, and the mutants are run on a flattened copy.
  The grade bench's ``header_port`` caught it at the ports on the first
  declaration's RTL (ce44066). With 24 extents the payload words arrive
  early and ``header_port`` at 40 ns no longer sees it, so the extra bench
  now also runs ``header_port`` at 105 ns of memory latency, which catches
  it (bec7e3f, after the release commit). The locked main testbench does
  not catch it.
* The mutant of release 1.3 that only the grade bench's ``error_next_job``
  catches (the first word's error bit read from the wrong place) is still
  missed by the locked main testbench on release 1.4.
* The spare cells were not tried in a metal-only fix. The spare flops are
  off the scan chains, so scan tests none of them, nor a fix that later
  uses one.
* With three or five lanes the whole-round rule and the extent queue's size
  were argued, not simulated: the benches run four lanes. With five lanes
  24 extents would let a tile wait again (review case W9).
* Beyond 120 ns of memory latency at 1,000 MHz the lead of a tile is bound
  by the lane queues and the ring words, and the rate falls (run r33).

Release 1.5
-----------

Release 1.5 is commit 6e1ae86, signed off in run r39, with run r38 as its
record run. It is release 1.4 with configuration register 15, FENCE, a
packet that waits like every configuration packet but writes no register
and keeps the tile directory and the header cache, so that the shader core
can drain the block before it stops or changes ``clk`` without losing its
cached tiles. The change is a metal-only ECO on release 1.4's routed
database from eight of its spare cells. Its cells, places, pins, outline,
grid and clock tree are 1.4's, so it drops into 1.4's slot.

``make signoff-1.5 SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of the
release commit (run r39) ends in SIGNOFF PASS under the release bars,
31 passed, with the lock and record checks passing. The project's own checks
(5 of 5) and the views check pass as well.
At the release commit, ``make signoff-1.0``, ``make signoff`` (1.1),
``make signoff-compact`` (1.2), ``make signoff-1000`` (1.3) and ``make
signoff-1.4``, each on a clean clone of its own, again end in SIGNOFF PASS,
with their record checks passing against runs r13, r16, r20, r25 and r35
(run r39).

The change is in the specification's section on release 1.5 and in the
interface's section on the fence. The RTL is ``eco/rtl_1_5.patch`` on top of
1.4's chain, with the design file ``eco/design_1_5.json``, and the tests are
``eco/tb_1_5.patch`` on the main testbench. The ECO stage
(``flow/spare_eco.tcl``) reads the edit list ``eco/fence_edit.txt``, checks
by query that each part's spares come from the nearest group with them
free, rewires them and routes only the 16 nets that it touched (run r37).
Sign-off's frozen check holds the ports, placement, base layers, clock
tree, pins, pin order, outline and the M7 and V6 wires to 1.4's routed
database, which the same run rebuilds, and the goals hold cells added,
removed, moved and resized at 0. The changed path, into the AO21 at the
invalidation root, has +227.9 ps of setup slack at SS against +276.7 ps in
1.4, and every other timing figure is 1.4's.

The masks that change from 1.4, by a comparison of the two GDS files layer
by layer (``flow/mask_diff.py``, run r37), are M2 to M6 and V1 to V5. M1
gains seven shapes inside existing M1 and draws the same area. M7, V6 and
every base layer are unchanged. For a mask order, M1 to M6 and V1 to V5 are
the layers whose data differ.

In the rate runner release 1.5 holds four pixels a cycle on ``rate_wide``,
``rate_unequal``, ``workload`` and ``wholetile`` at 850, 900, 950 and
1,000 MHz with seeds 1 to 16 (``runs/grade/accept_1_5.tsv``), and the
bench list passes 48 of 48 runs at 1.0 and 1.176 ns.

``make signoff-1.5`` builds release 1.4's database from the tree as
``make signoff-1.4`` does, patches 1.4's copy into ``build/fbcd_1_5/src``,
synthesizes it for the equivalence check, runs the ECO stage and the GDS in
``build/fbcd_1_5/layout``, and then runs the sign-off command on
``signoff/fbcd_1_5.toml``, the views and their check, the loop's slack and
the project's own checks. ``make RELEASE=1.5 release-1.5-picture`` draws
the routed cells with the taken spares and the rerouted nets marked.

Open in release 1.5:

* A fence does not wait for the fetch unit. A tile whose quadrants are
  longer than their codes need, or that a lane finds in error early,
  completes before its surplus words arrive, so a fence can be applied with
  that tile's reads outstanding or still to be issued (review case F1). The
  interface states this as an exception of the drain point, and ``make
  fence-strict``, which holds that case to an idle AXI port, fails. The fix
  is a wait for the fetch unit's empty ring in ``config_go``, a second
  edit of about a dozen gates.
* The same cause lets an AXI_ATTR packet apply while such a tile's surplus
  reads are still to be issued, so they leave with the new attributes (F2).
  Release 1.4 has this fault too. The committed bench does not drive it, a
  copy of it with its tiles built in another order does.
* A fence taken in the first cycles after a core reset does not wait for
  reads requested before the reset, as the interface states.
* The rerouted nets take a few segments of M5 and M6, where the grid's
  straps run, because the router kept them there with every setting that
  was tried (run r37).
* In ``traffic`` and ``backpressure`` the random packets can be fences, but
  seeds 1 and 2 draw none.
* Release 1.4's two mutants that only the extra bench catches (the header
  wait counter's top bit and the first word's error bit) survive the
  locked bench in release 1.5's release run too (run r39). The fence tests
  are in the patched copy of the main bench, which could take tests for
  them as well. That was not done.

Release 1.6 fixes the first three of these and adds the fences in
``traffic`` and ``backpressure`` and the tests that catch the two mutants.

Release 1.6
-----------

Release 1.6 is commit b5d22fd, signed off in run r42, with run r41 as its
record run. It is release 1.5 with every configuration packet also waiting
for the fetch unit's ``fetch_idle``: the crossing running or lost, no
extent in the staging ring and none being reserved. A fence's drain point
is then strict, with no AXI read outstanding or still to be issued, also
behind a tile whose quadrants are longer than their codes need, behind a
tile that a lane finds in error early, and after a core reset, and an
AXI_ATTR packet no longer reaches an earlier tile's reads (the design
review's F1 and F2). The change is a second metal-only ECO, on release
1.5's routed database, from eight of the spare cells that 1.5 left. Its
cells, places, pins, outline, grid and clock tree are 1.5's, so it drops
into 1.5's slot.

``make signoff-1.6 SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of the
release commit (run r42) ends in SIGNOFF PASS under the release bars, 31
passed, with the lock and record checks passing. The project's own checks
(5 of 5) and the views check (within 0.56 ps) pass as well. At the release
commit, ``make signoff-1.0``, ``make signoff`` (1.1), ``make
signoff-compact`` (1.2), ``make signoff-1000`` (1.3), ``make signoff-1.4``
and ``make signoff-1.5``, each on a clean clone of its own, again end in
SIGNOFF PASS, with their record checks passing (17 of 17 each) against runs
r13, r16, r20, r25, r35 and r38, and their own checks and views checks
passing (run r42).

The change is in the specification's section on release 1.6 and in the
interface's sections on configuration packets, the fence and the read
attributes. The RTL is ``eco/rtl_1_6.patch`` on top of 1.5's chain, with
the design file ``eco/design_1_6.json``, and the tests are
``eco/tb_1_6.patch`` on the main testbench: the strict drain at every fence
in every run, ``fence_drain`` and ``surplus_attributes`` inside
``directed``, which fail on release 1.5 (run r40), fences in ``traffic`` and
``backpressure``, and ``header_port`` and ``error_next_job`` inside
``wholetile`` and ``errors``, which catch the two mutants that survived the
release bench of 1.4 and 1.5. The two planted faults of the change, a term
that ignores the reserve state and one that holds only fences, each fail
the bench. The ECO stage is release 1.5's, with the edit list
``eco/ring_edit.txt``: six spares of group 16 rebuild the extent count's
zero test beside the fetch unit, and an AO21 and an AO22 of group 25 AND
``fetch_idle`` into the header cache's idle term, which every use of
``config_go`` takes. Only the 20 nets that it touched are routed again, and
every one of them ran on M1 to M4 before, so that M7 and V6 keep every
shape (run r40). The changed paths have +185.6 ps of setup slack at SS and
+114.0 ps of hold slack at FF, and every other timing figure is 1.5's.

The masks that change, by a comparison of the GDS files layer by layer
(``make RELEASE=1.6 release-1.6-masks``, run r40), are M2 to M6 and V1 to V5,
both from release 1.5 and from release 1.4's base. M1 gains shapes inside
existing M1 only. M7, V6 and every base layer are unchanged.

In the rate runner release 1.6 holds four pixels a cycle on ``rate_wide``,
``rate_unequal``, ``workload`` and ``wholetile`` at 850, 900, 950 and
1,000 MHz with seeds 1 to 16 (``runs/grade/accept_1_6.tsv``), and the bench
list and the extra bench pass 48 of 48 runs at 1.0 and 1.176 ns.

``make signoff-1.6`` builds release 1.5's database from the tree as ``make
signoff-1.5`` does, patches 1.5's copy into ``build/fbcd_1_6/src``,
synthesizes it for the equivalence check, runs the ECO stage and the GDS in
``build/fbcd_1_6/layout``, and then runs the sign-off command on
``signoff/fbcd_1_6.toml``, the views and their check, the loop's slack and
the project's own checks. ``make RELEASE=1.6 release-1.6-picture`` draws the
routed cells with 1.5's and 1.6's spares and rerouted nets marked apart.

Open in release 1.6:

* Extent keys repeat (design review, P1, also in releases 1.4 and 1.5). A
  tile that starts 128 staging words after an older tile whose later rounds
  are still in the ring shares their keys, and the block stops returning
  quads. Release 1.7 mends it in a new layout.
* A header line fetched ahead that waits to be taken when a fabric reset
  comes holds a packet until the fabric is back (P3). The bench does not
  time this case.
* The wait that 1.6 adds rests on the review's probes for its figures, not
  on a committed test.
* The rerouted nets take M5 and M6 segments, although the global router
  had those layers blocked, as in release 1.5.
* ``header_port`` sees the header wait counter's mutant only at 1.0 ns and
  only between about 105 and 113 ns of memory latency, so it must be swept
  again after any change to the fetch or staging timing.
* The spare flops stay off the scan chains. Release 1.6 uses none.


Release 1.7
-----------

Release 1.7 is commit 217947b, signed off in run r46, with run r45 as its
record run. It is a new layout of the 1,000 MHz grade in release 1.4's
outline, floorplan, pin placement and spare-cell settings, under limits
equal to release 1.6's (``signoff/fbcd_1_7.limits.toml``). Its RTL is
release 1.6's, with the fence and the packet wait, and three mends that no
spare cells could hold:

* A tile's extents are found by an 8-bit key, the ring's lap bit included,
  so a tile that starts 128 words after one whose later rounds are still in
  the ring no longer shares their keys and stops the block.
* Lane d starts its k-th job once lane 0 has started its own k-th job, in
  that round or an earlier one, so with three or five lanes every tile
  returns without a later request behind it. Four lanes start exactly as
  before.
* The dispatcher cuts each job at the words that its width codes need (at
  least two), and the words it leaves are released in the ring without
  passing through the lane, so 2:1 tiles whose codes need fewer words than
  their lengths decode at 64 cycles a tile. An extent leaves the ring only
  once its words have arrived, so the packet wait of 1.6 still covers every
  burst.

The ports, outline and pins are 1.6's, so 1.7 drops into 1.6's slot, but
every mask and every view is new. The specification's section on release
1.7 explains the three mends, and the integration notes give the release's
paragraph.

``make signoff-1.7 SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of the
release commit (run r46) ends in SIGNOFF PASS under the release bars, with
the lock and record checks passing. The project's own checks (5 of 5) and
the views check (within 0.59 ps) pass as well. At the release commit,
``make signoff-1.4`` and ``make signoff-1.0``, each on a clean clone of its
own, again end in SIGNOFF PASS with their record checks passing (17 of 17
each, against runs r35 and r13), their own checks 5 of 5 and their views
checks passing. ``make signoff`` (1.1), ``make signoff-compact`` (1.2) and
``make signoff-1000`` (1.3) were not run again there. CI on a clean clone
of e791876 ran their lock, design and bench checks and the placement and
early sign-off of 1.0 and 1.2, and passed in 19 min 5 s.

The RTL is ``eco/rtl_1_7.patch`` and the bench ``eco/tb_1_7.patch``, both on
release 1.4's sources, so that they carry the changes of 1.5 and 1.6 as well
and the build reads none of the ECO patches of those releases. The design
file is ``eco/design_1_7.json``. The tests of the mends are:

* ``ring_keys`` and then ``ring_alias`` at the end of ``directed``, the
  repeated keys with every word needed and the design review's first case;
* ``lane_tail``, twelve tiles one at a time, and ``make lanes``, which runs
  it with the case files and ``traffic`` on copies of the RTL at three and
  five lanes (in CI);
* ``rate_surplus`` in the grade's bench, 2:1 tiles whose codes need 2 to 7
  of their 8 words, at 850 MHz and with unequal lengths at 970 MHz in the
  extra bench, and in the rate runner's stress list.

Each fails on release 1.6's RTL and passes on 1.7's. In the rate runner
release 1.7 holds four pixels a cycle on ``rate_wide``, ``rate_unequal``,
``rate_surplus``, ``workload`` and ``wholetile`` at 850, 900, 950 and 1,000
MHz with seeds 1 to 16, with no hold cycle (``runs/grade/accept_1_7.tsv``).
Four faults of the change are planted in 1.7's patch (extent keys without
the lap bit, lanes that start alone, a cut below two words and an extent
that leaves before its words arrive), and the four faults of 1.5's and 1.6's
changes and the two of 1.4's extent pointers are planted there again. The
faults check passes all 16, the mutants check 30 of 30 and 20 of 20, and
coverage is 99.5% of lines and 99.1% of branches by the release bench.

Against release 1.6, from the record run r45:

==============================  ================  ================
Figure                          1.6 (r41)         1.7 (r45)
==============================  ================  ================
Setup at SS, ``func``           +49.4 ps          +35.9 ps
Hold at SS and FF               +41.3 / +18.3 ps  +45.0 / +18.8 ps
Reconstruction loop             +547.1 ps         +534.1 ps
Clock insertion and skew        280.7 / 68.6 ps   272.0 / 64.0 ps
SLVT share                      8.31%             8.82%
Starting utilization            67.83%            68.37%
IR drop, VDD and VSS            1.19% / 1.30%     1.19% / 1.20%
Power on the workload           125.81 mW         126.11 mW
Wire length                     402,717 um        410,743 um
Synthesized cells               49,992            50,281
==============================  ================  ================

The worst setup path still starts at ``tex_ready`` and ends in the request
block, as in release 1.4. ``make signoff-1.7`` copies release 1.4's sources
into ``build/fbcd_1_7/src``, applies the two patches, synthesizes the copy
under the grade's constraints, lays it out in ``build/fbcd_1_7/layout`` as
release 1.4 is laid out, and then runs the sign-off command on
``signoff/fbcd_1_7.toml``, the views and their check, the loop's slack and
the project's own checks. ``make RELEASE=1.7 release-1.7-picture`` draws the
routed cells with the changed units and the spare groups marked.

Open in release 1.7:

* The bench checks the interface's progress bound in every run, but none of
  its runs drives a slave at the slave limits of that rule. Only a probe
  outside the bench did (design review, N2).
* The specification gives no range for ``CHUNK_WORDS``, and 16 fails at
  reset, as in 1.6, since the tile's round count is 5 bits wide there. The
  design is built at 4 only (N3).
* The starting utilization is 68.37% against the ceiling of 68.5%, so a
  later RTL change in this outline has about 23 um2 of cells left.
* Three and five lanes run in the simulator only (``make lanes``). They are
  neither laid out nor signed off, and have no rate figures.
* The packet wait's cost figures are release 1.6's. With the surplus words
  left in the ring they were not measured again.
* A header line fetched ahead that waits to be taken when a fabric reset
  comes holds a packet until the fabric is back (P3), untimed by the bench,
  as in 1.6.
* ``header_port`` sees the header wait counter's mutant (its top bit
  inverted, sign-off's mutant 26, caught in 1.7's mutants check by
  ``wholetile``) only in narrow bands of memory latency. At 1.0 ns on 1.7's
  RTL the release bench's test passes from 40 to 113 ns and returns tiles
  late from 115 ns, and a copy with that mutant made by hand fails at 60 ns
  and at 100 to 113 ns and passes at 40, 80 and 95 ns.
* The spare flops stay off the scan chains.
