Runs r31 and r32: release 1.4
=============================

Release 1.4 was recorded and then released from clean clones, each with an
empty build folder that was a link to a new folder under ``/var/cache``,
eight threads and an empty ``HOME``.

Record run (r31)
----------------

``make signoff-1.4 THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
clone of commit 50070de rebuilt release 1.1's, the grade's and release 1.4's
sources, synthesized release 1.4, laid it out with its spare cells, ran the
ECO stage (no change) and the GDS, and ran the sign-off command:

.. code-block:: text

   SIGNOFF PASS fbcd_1_4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   views check: PASS, models within 0.57 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   loop: 1152 registers, worst loop path 666.8 ps from clock to data, setup slack 537.4 ps against the 1000 ps period
   checks: 5 passed, 0 failed

It took 30 minutes. Its 15 rows of ``fbcd_1_4`` in ``runs/signoff.csv``
were committed as 130edfc, and every figure equals the project's build of
run r30.

Release run (r32)
-----------------

``make signoff-1.4 THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` on a clean
clone of 130edfc ended in SIGNOFF PASS under the release bars, with the lock
and record checks passing:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 151 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_decode_mpixel_per_s=4000 bench_wholetile_mpixel_per_s=4000 synth_cells=48845 die_area_um2=19106 core_area_um2=17906 cell_area_um2=9672 wire_length_um=4.0483e+05 power_mw=125.56 period_ns=1 setup_slack_ns=0.048432 hold_slack_ns=0.019549 ...
   SIGNOFF PASS fbcd_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   views check: PASS, models within 0.57 ps of the block over 363 ports at SS, TT, FF (tolerance 1.0 ps), block and models on sign-off's SPEF
   clock_tree  insertion 276.4 ps at SS (limit 350), skew 69.7 ps at SS (limit 80), over 13387 registers and 23 macro clock pins, SPEF SS.spef, eco.odb  PASS
   utilization  67.01% (at most 68.5): cells 8634 um2 with 13693 flops at scan size, 13 macros 3365 um2, core 17906 um2, floorplan.def  PASS
   slvt_share  6.58% (limit 32): 3967 SLVT cells of 60303 instances, fbcd.def  PASS
   scan_shift   PASS  8 chains (1904/1905/1904/1905/1904/1905/1905/361 flops), 17043 bits checked at scan_out, 0 chains failing
   checks: 5 passed, 0 failed

It took 29 minutes. Release 1.4 is therefore commit 130edfc. The release
bars leave the extra bench out, so the rate runs on stress tiles count at
the release through the rate runner's tables (run r29), and through the
extra bench in the record run and every other run.

Older releases at the release commit
------------------------------------

In the release run's clone, at 130edfc, the targets of releases 1.0 to 1.3
were run one after another with eight threads and ``SIGNOFF_FLAGS="-j 8"``.
Each ended in SIGNOFF PASS with its record check passing against its own
record run, and each passed its views check and the five own checks:

===========================  ==============  ===============  ================  ============
Target                       Verdict         Record (run)     Views check       Time
===========================  ==============  ===============  ================  ============
``make signoff-1.0``         PASS, 29        17 of 17 (r13)   within 0.66 ps    28 min
``make signoff`` (1.1)       PASS, 31        17 of 17 (r16)   within 0.67 ps    27 min
``make signoff-compact``     PASS, 30        17 of 17 (r20)   within 0.63 ps    30 min
``make signoff-1000`` (1.3)  PASS, 30        17 of 17 (r25)   within 0.61 ps    31 min
===========================  ==============  ===============  ================  ============

Release 1.3's extra bench now runs the grade bench with each random value
drawn in a statement of its own (run r27), and its coverage and mutants
passed with it. CI (``.ci/run`` on a clean clone of 58e87ab with an empty
``HOME``) passed in 15 min 44 s, with lock, design and bench of
``fbcd_1_4`` added.

After the release
-----------------

A ``signoff run --only mutants`` of ``fbcd_1_4`` in the project's build
after commit ce44066, which added the grade bench's ``header_port`` to the
extra bench, caught 30 of 30 drawn mutants, where the record and release
runs had left the header wait counter's inverted top bit surviving (29 of
30, 96.7%, above the 85% bar).
