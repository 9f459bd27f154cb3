Runs r35 and r36: release 1.4 declared again
============================================

Release 1.4 with the extent queue of 24 entries was recorded and then
released from clean clones, each with an empty build folder that was a link
to a new folder under ``/var/cache``, eight threads and an empty ``HOME``.
It replaces the first declaration of release 1.4 (commit 130edfc, runs r31
and r32).

Record run (r35)
----------------

``make signoff-1.4 THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
clone of commit a8ae998 rebuilt release 1.1's, the grade's and release 1.4's
sources, synthesized release 1.4, laid it out with its spare cells, ran the
ECO stage (no change) and the GDS, and ran the sign-off command:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1296 s
           note: survivor 26 (all): .../fbcd_fetch.sv:728: u_fetch.hword_wait_q[4] inverted (Yosys's $dff, pin Q, bit 4 of 5)
   PASS  faults       8 of 8 items passed, 148 s
   SIGNOFF PASS fbcd_1_4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   loop: 1152 registers, worst loop path 669.2 ps from clock to data, setup slack 547.1 ps against the 1000 ps period
   checks: 5 passed, 0 failed

It took 33 minutes. Its DEF equals that of the project's build (run r34)
byte for byte. The 15 rows of ``fbcd_1_4`` in ``runs/signoff.csv`` were
committed as 410e7b3.

Release run (r36)
-----------------

``make signoff-1.4 THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` on a clean
clone of 410e7b3 ended in SIGNOFF PASS under the release bars, with the lock
and record checks passing:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 152 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_decode_mpixel_per_s=4000 bench_wholetile_mpixel_per_s=4000 synth_cells=49848 die_area_um2=19106 core_area_um2=17906 cell_area_um2=9831.4 wire_length_um=4.0244e+05 power_mw=125.81 period_ns=1 setup_slack_ns=0.04942 hold_slack_ns=0.018332 ...
   SIGNOFF PASS fbcd_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   views check: PASS, models within 0.56 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   clock_tree  insertion 280.7 ps at SS (limit 350), skew 68.6 ps at SS (limit 80), over 13583 registers and 23 macro clock pins, SPEF SS.spef, eco.odb  PASS
   utilization  67.83% (at most 68.5): cells 8780 um2 with 13888 flops at scan size, 13 macros 3365 um2, core 17906 um2, floorplan.def  PASS
   slvt_share  8.31% (limit 32): 5122 SLVT cells of 61624 instances, fbcd.def  PASS
   scan_shift   PASS  8 chains (1932/1932/1933/1932/1933/1932/1933/361 flops), 17296 bits checked at scan_out, 0 chains failing
   checks: 5 passed, 0 failed

It took 29 minutes. Release 1.4 is therefore commit 410e7b3. Against its
first declaration (run r32) and the targets:

==============================  ================  ================
Figure                          130edfc (r32)     410e7b3 (r36)
==============================  ================  ================
Setup at SS, ``func``           +48.4 ps          +49.4 ps
Hold at SS and FF               +44.7 / +19.5 ps  +41.3 / +18.3 ps
Clock insertion and skew        276.4 / 69.7 ps   280.7 / 68.6 ps
SLVT share                      6.58%             8.31%
Starting utilization            67.01%            67.83%
Static IR drop, VDD and VSS     1.25% / 1.26%     1.19% / 1.30%
Power on the workload           125.6 mW          125.8 mW
Placed cells (own count)        60,303            61,624
Cell area, routed               9,672.0 um2       9,831.4 um2
==============================  ================  ================

The SLVT share rose by 1.7 points, to 5,122 SLVT cells from 3,967.
Synthesis gives 2,567 of them (5.1% of its cells), and the rest come from
the flow's repair. Why the repair took more SLVT cells this time was not
traced. The share stays far under the 32% limit.

Two control mutants and one of the whole draw were left by the design's
own bench in both runs, the two that the notes name. The release bars count
the own bench alone, which passed at 96.7% and 95.0% against 85% and 70%.
Mutant 26 is the header wait counter's top bit, which the grade bench's
``header_port`` caught on the first declaration's RTL at 40 ns of memory
latency but no longer did with 24 extents. ``header_port`` at 105 ns
catches it, and joined the extra bench after the release commit (bec7e3f):
``signoff run --only mutants`` in the project's build then caught 30 of 30.
Mutant 105 (a lane's first-word error bit read from the wrong place) is
caught by the grade bench's ``error_next_job`` only, as in release 1.3.

Older releases at the release commit
------------------------------------

In the release run's clone, at 410e7b3, the targets of releases 1.0 to 1.3
were run one after another with eight threads and ``SIGNOFF_FLAGS="-j 8"``.
Each ended in SIGNOFF PASS with its record check passing against its own
record run, and each passed its views check and the five own checks:

===========================  ==============  ===============  ================  ============
Target                       Verdict         Record (run)     Views check       Time
===========================  ==============  ===============  ================  ============
``make signoff-1.0``         PASS, 29        17 of 17 (r13)   within 0.66 ps    23 min
``make signoff`` (1.1)       PASS, 31        17 of 17 (r16)   within 0.67 ps    26 min
``make signoff-compact``     PASS, 30        17 of 17 (r20)   within 0.63 ps    23 min
``make signoff-1000`` (1.3)  PASS, 30        17 of 17 (r25)   within 0.61 ps    27 min
===========================  ==============  ===============  ================  ============

CI (``.ci/run`` on a clean clone of 82ef9f8 with an empty ``HOME``) passed
in 11 min 9 s, with lock, design and bench of ``fbcd_1_4``.
